// Configuration and status registers in the clk domain. A request from the register port is
// taken when its synchronized level rises: the access is made once, the read value is held
// for the port, and the acknowledge follows the request level until it falls. The slices keep
// their own copies of the timings and the age limit, so every write of TIMING0, TIMING1,
// TIMING2 and AGE is also sent to them on the configuration write bus.
module register_file (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                request,
  input  logic                request_write,
  input  logic [7:0]          request_address,
  input  logic [31:0]         request_data,
  output logic                acknowledge,
  output logic [31:0]         acknowledge_data,
  input  logic                queues_empty,
  input  logic                intake_stopped,
  output logic                intake_stop,
  output logic [5:0][26:0]    hash_mask,
  output logic [8:0]          write_high,
  output logic [8:0]          write_low,
  output logic [7:0]          read_to_write_cost,
  output logic [7:0]          write_to_read_cost,
  output logic [3:0]          grant_credits,
  output logic [3:0]          nready_credits,
  output logic                config_write,
  output logic [1:0]          config_select,
  output logic [31:0]         config_data
);

  // Register map

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TIMING0 = 8'h04;
  localparam logic [7:0] TIMING1 = 8'h05;
  localparam logic [7:0] TIMING2 = 8'h06;
  localparam logic [7:0] WINDOW = 8'h08;
  localparam logic [7:0] TURNAROUND = 8'h09;
  localparam logic [7:0] AGE = 8'h0A;
  localparam logic [7:0] CREDIT = 8'h0B;
  localparam logic [7:0] HASH0 = 8'h10;
  localparam logic [7:0] HASH1 = 8'h11;
  localparam logic [7:0] HASH2 = 8'h12;
  localparam logic [7:0] HASH3 = 8'h13;
  localparam logic [7:0] HASH4 = 8'h14;
  localparam logic [7:0] HASH5 = 8'h15;

  // Reset values

  localparam logic [7:0] RCD_RESET = 8'd52;
  localparam logic [7:0] RP_RESET = 8'd52;
  localparam logic [7:0] RTP_RESET = 8'd24;
  localparam logic [7:0] RAS_RESET = 8'd103;
  localparam logic [7:0] WR_RESET = 8'd154;
  localparam logic [7:0] WTR_L_RESET = 8'd90;
  localparam logic [7:0] WTR_S_RESET = 8'd66;
  localparam logic [9:0] RFC_RESET = 10'd944;
  localparam logic [9:0] RFCSB_RESET = 10'd416;
  localparam logic [8:0] WRITE_HIGH_RESET = 9'd48;
  localparam logic [8:0] WRITE_LOW_RESET = 9'd16;
  localparam logic [7:0] READ_TO_WRITE_RESET = 8'd8;
  localparam logic [7:0] WRITE_TO_READ_RESET = 8'd24;
  localparam logic [9:0] AGE_RESET = 10'd256;
  localparam logic [3:0] GRANT_CREDITS_RESET = 4'd6;
  localparam logic [3:0] NREADY_CREDITS_RESET = 4'd1;
  localparam logic [3:0] GRANT_CREDITS_MAX = 4'd6;

  // Configuration write bus selects

  localparam logic [1:0] SELECT_TIMING0 = 2'd0;
  localparam logic [1:0] SELECT_TIMING1 = 2'd1;
  localparam logic [1:0] SELECT_TIMING2 = 2'd2;
  localparam logic [1:0] SELECT_AGE = 2'd3;

  // Registers

  logic [7:0] timing_rcd;
  logic [7:0] timing_rp;
  logic [7:0] timing_rtp;
  logic [7:0] timing_ras;
  logic [7:0] timing_wr;
  logic [7:0] timing_wtr_l;
  logic [7:0] timing_wtr_s;
  logic [9:0] timing_rfc;
  logic [9:0] timing_rfcsb;
  logic [9:0] age_limit;

  // Request crossing

  logic request_seen;
  logic access;
  logic write_access;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  assign access = request_seen && !acknowledge;
  assign write_access = access && request_write;

  // Register writes

  logic hash_refused;
  logic hash_allowed;
  logic credit_refused;
  logic credit_allowed;

  // A new hash would send later accesses to one address into another bank, so masks change
  // only while the intake is stopped and every bank queue is empty.
  assign hash_allowed = intake_stopped && queues_empty;

  // The back end's grant buffer holds six grants per rank.
  assign credit_allowed = request_data[3:0] != 4'd0
                          && request_data[3:0] <= GRANT_CREDITS_MAX
                          && request_data[11:8] <= request_data[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_stop <= 1'b0;
      hash_refused <= 1'b0;
      credit_refused <= 1'b0;
      timing_rcd <= RCD_RESET;
      timing_rp <= RP_RESET;
      timing_rtp <= RTP_RESET;
      timing_ras <= RAS_RESET;
      timing_wr <= WR_RESET;
      timing_wtr_l <= WTR_L_RESET;
      timing_wtr_s <= WTR_S_RESET;
      timing_rfc <= RFC_RESET;
      timing_rfcsb <= RFCSB_RESET;
      write_high <= WRITE_HIGH_RESET;
      write_low <= WRITE_LOW_RESET;
      read_to_write_cost <= READ_TO_WRITE_RESET;
      write_to_read_cost <= WRITE_TO_READ_RESET;
      age_limit <= AGE_RESET;
      grant_credits <= GRANT_CREDITS_RESET;
      nready_credits <= NREADY_CREDITS_RESET;
      for (int i = 0; i < 6; i++)
        hash_mask[i] <= 27'(1) << (18 + i);
    end else if (write_access) begin
      case (request_address)
        CONTROL: begin
          intake_stop <= request_data[0];
        end
        STATUS: begin
          if (request_data[0])
            hash_refused <= 1'b0;
          if (request_data[3])
            credit_refused <= 1'b0;
        end
        TIMING0: begin
          timing_rcd <= request_data[7:0];
          timing_rp <= request_data[15:8];
          timing_rtp <= request_data[23:16];
          timing_ras <= request_data[31:24];
        end
        TIMING1: begin
          timing_wr <= request_data[7:0];
          timing_wtr_l <= request_data[15:8];
          timing_wtr_s <= request_data[23:16];
        end
        TIMING2: begin
          timing_rfc <= request_data[9:0];
          timing_rfcsb <= request_data[25:16];
        end
        WINDOW: begin
          write_high <= request_data[8:0];
          write_low <= request_data[24:16];
        end
        TURNAROUND: begin
          read_to_write_cost <= request_data[7:0];
          write_to_read_cost <= request_data[15:8];
        end
        AGE: begin
          age_limit <= request_data[9:0];
        end
        CREDIT: begin
          if (credit_allowed) begin
            grant_credits <= request_data[3:0];
            nready_credits <= request_data[11:8];
          end else begin
            credit_refused <= 1'b1;
          end
        end
        HASH0, HASH1, HASH2, HASH3, HASH4, HASH5: begin
          if (hash_allowed)
            hash_mask[request_address[2:0]] <= request_data[26:0];
          else
            hash_refused <= 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Configuration write bus

  logic       slice_write;
  logic [1:0] slice_select;

  always_comb begin
    slice_write = write_access;
    slice_select = SELECT_TIMING0;
    case (request_address)
      TIMING0: slice_select = SELECT_TIMING0;
      TIMING1: slice_select = SELECT_TIMING1;
      TIMING2: slice_select = SELECT_TIMING2;
      AGE: slice_select = SELECT_AGE;
      default: slice_write = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      config_write <= 1'b0;
    else
      config_write <= slice_write;
  end

  always_ff @(posedge clk) begin
    if (slice_write) begin
      config_select <= slice_select;
      config_data <= request_data;
    end
  end

  // Read data held for the port

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      CONTROL: begin
        read_value[0] = intake_stop;
      end
      STATUS: begin
        read_value[3:0] = {credit_refused, intake_stopped, queues_empty, hash_refused};
      end
      TIMING0: begin
        read_value = {timing_ras, timing_rtp, timing_rp, timing_rcd};
      end
      TIMING1: begin
        read_value[23:0] = {timing_wtr_s, timing_wtr_l, timing_wr};
      end
      TIMING2: begin
        read_value[9:0] = timing_rfc;
        read_value[25:16] = timing_rfcsb;
      end
      WINDOW: begin
        read_value[8:0] = write_high;
        read_value[24:16] = write_low;
      end
      TURNAROUND: begin
        read_value[15:0] = {write_to_read_cost, read_to_write_cost};
      end
      AGE: begin
        read_value[9:0] = age_limit;
      end
      CREDIT: begin
        read_value[3:0] = grant_credits;
        read_value[11:8] = nready_credits;
      end
      HASH0, HASH1, HASH2, HASH3, HASH4, HASH5: begin
        read_value[26:0] = hash_mask[request_address[2:0]];
      end
      default: ;
    endcase
  end

  // The read word is kept through a reset of rst_n, since the reg_clk side may still answer
  // with it before its own copy of the reset reaches the decision.
  always_ff @(posedge clk) begin
    if (rst_n && access)
      acknowledge_data <= read_value;
  end

endmodule
