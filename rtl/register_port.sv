// Register port on reg_clk. A cfg_req is captured and passed to the clk domain as a
// four-phase request and acknowledge whose idle level is 0 on both sides. The read data held
// by the clk side is taken when the acknowledge arrives, and cfg_ack follows two cycles later
// unless the clk domain was reset in the meantime. The answer is then withheld and the request
// raised again, so the access completes against the registers as they are after that reset.
module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_SETTLE,
    PORT_DECIDE,
    PORT_ANSWERED
  } port_state_t;

  // Acknowledge crossing

  logic acknowledge_seen;

  sync_bit u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Clock domain reset tracking
  // core_rst_n asserts asynchronously with rst_n, so it passes a sync_bit before the sticky
  // flag and the answer see it. Every answer flop then decides from the same settled level.

  logic core_running;
  logic reset_seen;
  logic raise;

  sync_bit u_core_running_sync (
    .clk (reg_clk),
    .d   (core_rst_n),
    .q   (core_running)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n)
      reset_seen <= 1'b0;
    else if (!core_running)
      reset_seen <= 1'b1;
    else if (raise)
      reset_seen <= 1'b0;
  end

  // Handshake

  port_state_t state;
  logic        answer;
  logic [31:0] read_data;

  assign raise = state == PORT_IDLE && cfg_req && !acknowledge_seen;
  assign answer = !(reset_seen || !core_running);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= PORT_IDLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      case (state)
        PORT_IDLE: begin
          if (raise) begin
            request <= 1'b1;
            state <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            state <= PORT_SETTLE;
          end
        end
        PORT_SETTLE: begin
          state <= PORT_DECIDE;
        end
        PORT_DECIDE: begin
          cfg_ack <= answer;
          if (answer && !request_write)
            cfg_rdata <= read_data;
          state <= PORT_ANSWERED;
        end
        // cfg_req is still high in the answer cycle and is not taken as a new request. When
        // the answer was withheld, the user still holds cfg_req, so idle raises it again.
        PORT_ANSWERED: begin
          state <= PORT_IDLE;
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // Held request and read data

  always_ff @(posedge reg_clk) begin
    if (raise) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == PORT_REQUEST && acknowledge_seen)
      read_data <= acknowledge_data;
  end

endmodule
