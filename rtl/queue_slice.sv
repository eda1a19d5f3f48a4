// Queue slice: the read and write queues of four bank groups, one queue RAM each, with
// the bank timers and open rows that the echoed commands keep. Every cycle each group
// offers one candidate to the batch former, and a pop from the batch former frees its
// head, refills it from the RAM and returns one queue credit. The timings and the age limit
// are local copies, loaded from the register file's configuration write bus. Every functional
// input is registered once on entry and every output comes from a flop.
module queue_slice (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [1:0]   scan_out,
    input  logic         enq_valid,
    input  logic         enq_dir,
    input  logic [1:0]   enq_group,
    input  logic [1:0]   enq_bank,
    input  logic [45:0]  enq_entry,
    input  logic [3:0]   echo_code,
    input  logic [1:0]   echo_phase,
    input  logic         echo_own,
    input  logic [1:0]   echo_group,
    input  logic [1:0]   echo_bank,
    input  logic [17:0]  echo_row,
    input  logic         config_write,
    input  logic [1:0]   config_select,
    input  logic [31:0]  config_data,
    input  logic         window_dir,
    input  logic [3:0]   pop_valid,
    input  logic [7:0]   pop_bank,
    input  logic [3:0]   pop_dir,
    input  logic         force_valid,
    input  logic [1:0]   force_group,
    input  logic [1:0]   force_bank,
    output logic [207:0] cand,
    output logic [15:0]  bank_aged,
    output logic [15:0]  head_changed,
    output logic [6:0]   write_count,
    output logic [3:0]   read_eligible,
    output logic [3:0]   write_eligible,
    output logic         credit_valid,
    output logic [4:0]   credit_queue
);

    // Chains are stitched in the flow
    assign scan_out = 2'b00;

    // Input registers
    logic         rst_n_q;
    logic         enq_valid_q;
    logic         enq_dir_q;
    logic [1:0]   enq_group_q;
    logic [1:0]   enq_bank_q;
    logic [45:0]  enq_entry_q;
    logic [3:0]   echo_code_q;
    logic [1:0]   echo_phase_q;
    logic         echo_own_q;
    logic [1:0]   echo_group_q;
    logic [1:0]   echo_bank_q;
    logic [17:0]  echo_row_q;
    logic         config_write_q;
    logic [1:0]   config_select_q;
    logic [31:0]  config_data_q;
    logic         window_dir_q;
    logic [3:0]   pop_valid_q;
    logic [7:0]   pop_bank_q;
    logic [3:0]   pop_dir_q;
    logic         force_valid_q;
    logic [1:0]   force_group_q;
    logic [1:0]   force_bank_q;

    // The top holds every valid low while it is in reset, so these need no reset of
    // their own, which keeps each pin one buffer away from its flop.
    always_ff @(posedge clk) begin
        rst_n_q         <= rst_n;
        enq_valid_q     <= enq_valid;
        enq_dir_q       <= enq_dir;
        enq_group_q     <= enq_group;
        enq_bank_q      <= enq_bank;
        enq_entry_q     <= enq_entry;
        echo_code_q     <= echo_code;
        echo_phase_q    <= echo_phase;
        echo_own_q      <= echo_own;
        echo_group_q    <= echo_group;
        echo_bank_q     <= echo_bank;
        echo_row_q      <= echo_row;
        config_write_q  <= config_write;
        config_select_q <= config_select;
        config_data_q   <= config_data;
        window_dir_q    <= window_dir;
        pop_valid_q     <= pop_valid;
        pop_bank_q      <= pop_bank;
        pop_dir_q       <= pop_dir;
        force_valid_q   <= force_valid;
        force_group_q   <= force_group;
        force_bank_q    <= force_bank;
    end

    // Check enable
    // Starts low and rises once the rst_n pin has been low, because a random start can leave
    // rst_n_q and the top's reset synchronizer both high at the first edge. Only the protocol
    // checks read it, so synthesis drops it.
    logic reset_seen;

    initial reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // Configuration copies
    // Same fields and reset values as the register file's TIMING0, TIMING1, TIMING2 and AGE.
    localparam logic [1:0] SELECT_TIMING0 = 2'd0;
    localparam logic [1:0] SELECT_TIMING1 = 2'd1;
    localparam logic [1:0] SELECT_TIMING2 = 2'd2;
    localparam logic [1:0] SELECT_AGE     = 2'd3;

    logic [7:0] timing_rcd_q;
    logic [7:0] timing_rp_q;
    logic [7:0] timing_rtp_q;
    logic [7:0] timing_ras_q;
    logic [7:0] timing_wr_q;
    logic [7:0] timing_wtr_l_q;
    logic [7:0] timing_wtr_s_q;
    logic [9:0] timing_rfc_q;
    logic [9:0] timing_rfcsb_q;
    logic [9:0] age_limit_q;

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            timing_rcd_q   <= 8'd52;
            timing_rp_q    <= 8'd52;
            timing_rtp_q   <= 8'd24;
            timing_ras_q   <= 8'd103;
            timing_wr_q    <= 8'd154;
            timing_wtr_l_q <= 8'd90;
            timing_wtr_s_q <= 8'd66;
            timing_rfc_q   <= 10'd944;
            timing_rfcsb_q <= 10'd416;
            age_limit_q    <= 10'd256;
        end else if (config_write_q) begin
            case (config_select_q)
                SELECT_TIMING0: begin
                    timing_rcd_q <= config_data_q[7:0];
                    timing_rp_q  <= config_data_q[15:8];
                    timing_rtp_q <= config_data_q[23:16];
                    timing_ras_q <= config_data_q[31:24];
                end
                SELECT_TIMING1: begin
                    timing_wr_q    <= config_data_q[7:0];
                    timing_wtr_l_q <= config_data_q[15:8];
                    timing_wtr_s_q <= config_data_q[23:16];
                end
                SELECT_TIMING2: begin
                    timing_rfc_q   <= config_data_q[9:0];
                    timing_rfcsb_q <= config_data_q[25:16];
                end
                SELECT_AGE: begin
                    age_limit_q <= config_data_q[9:0];
                end
            endcase
        end
    end

    // Burst signature
    // A fold of the row and column bits 10:4, which are entry bits 28:4. Two accesses to
    // one burst always match, and a false match only holds an access back.
    logic [7:0] enq_signature;

    assign enq_signature = enq_entry_q[11:4] ^ enq_entry_q[19:12] ^ enq_entry_q[27:20]
                           ^ {7'd0, enq_entry_q[28]};

    // Echo decode
    logic [15:0] load_activate;
    logic [15:0] load_refresh;
    logic [15:0] load_auto_close;
    logic [15:0] load_precharge;
    logic [15:0] row_open;
    logic [15:0] column_done;
    logic [3:0]  write_same_group;
    logic [3:0]  write_other_group;
    logic [8:0]  activate_cycles;
    logic [6:0]  close_cycles;
    logic [6:0]  precharge_cycles;
    logic [6:0]  column_cycles;
    logic [6:0]  write_same_cycles;
    logic [6:0]  write_other_cycles;

    echo_decode u_echo (
        .clk                (clk),
        .echo_code          (echo_code_q),
        .echo_phase         (echo_phase_q),
        .echo_own           (echo_own_q),
        .echo_group         (echo_group_q),
        .echo_bank          (echo_bank_q),
        .timing_rcd         (timing_rcd_q),
        .timing_rp          (timing_rp_q),
        .timing_rtp         (timing_rtp_q),
        .timing_ras         (timing_ras_q),
        .timing_wr          (timing_wr_q),
        .timing_wtr_l       (timing_wtr_l_q),
        .timing_wtr_s       (timing_wtr_s_q),
        .timing_rfc         (timing_rfc_q),
        .timing_rfcsb       (timing_rfcsb_q),
        .load_activate      (load_activate),
        .load_refresh       (load_refresh),
        .load_auto_close    (load_auto_close),
        .load_precharge     (load_precharge),
        .row_open           (row_open),
        .column_done        (column_done),
        .write_same_group   (write_same_group),
        .write_other_group  (write_other_group),
        .activate_cycles    (activate_cycles),
        .close_cycles       (close_cycles),
        .precharge_cycles   (precharge_cycles),
        .column_cycles      (column_cycles),
        .write_same_cycles  (write_same_cycles),
        .write_other_cycles (write_other_cycles)
    );

    // Bank groups
    for (genvar g = 0; g < 4; g++) begin : gen_group
        bank_group u_group (
            .clk                (clk),
            .rst_n              (rst_n_q),
            .reset_seen         (reset_seen),
            .scan_en            (scan_en),
            .enq_valid          (enq_valid_q && enq_group_q == 2'(g)),
            .enq_bank           (enq_bank_q),
            .enq_dir            (enq_dir_q),
            .enq_entry          (enq_entry_q),
            .enq_signature      (enq_signature),
            .pop_valid          (pop_valid_q[g]),
            .pop_bank           (pop_bank_q[2*g +: 2]),
            .pop_dir            (pop_dir_q[g]),
            .force_valid        (force_valid_q && force_group_q == 2'(g)),
            .force_bank         (force_bank_q),
            .window_dir         (window_dir_q),
            .load_activate      (load_activate[4*g +: 4]),
            .load_refresh       (load_refresh[4*g +: 4]),
            .load_auto_close    (load_auto_close[4*g +: 4]),
            .load_precharge     (load_precharge[4*g +: 4]),
            .row_open           (row_open[4*g +: 4]),
            .column_done        (column_done[4*g +: 4]),
            .write_same_group   (write_same_group[g]),
            .write_other_group  (write_other_group[g]),
            .echo_row           (echo_row_q),
            .activate_cycles    (activate_cycles),
            .close_cycles       (close_cycles),
            .precharge_cycles   (precharge_cycles),
            .column_cycles      (column_cycles),
            .write_same_cycles  (write_same_cycles),
            .write_other_cycles (write_other_cycles),
            .age_limit          (age_limit_q),
            .cand               (cand[52*g +: 52]),
            .bank_aged          (bank_aged[4*g +: 4]),
            .head_changed       (head_changed[4*g +: 4]),
            .read_eligible      (read_eligible[g]),
            .write_eligible     (write_eligible[g])
        );
    end

    // Occupancy
    // The batch former grants one entry a cycle, so at most one group pops.
    logic write_popped;

    assign write_popped = |(pop_valid_q & pop_dir_q);

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            write_count <= '0;
        end else begin
            write_count <= write_count + 7'(enq_valid_q && enq_dir_q) - 7'(write_popped);
        end
    end

    // Queue credit
    logic [1:0] credit_group;
    logic [1:0] credit_bank;
    logic       credit_dir;

    always_comb begin
        credit_group = 2'd0;
        credit_bank  = 2'd0;
        credit_dir   = 1'b0;
        for (int g = 0; g < 4; g++) begin
            if (pop_valid_q[g]) begin
                credit_group = credit_group | 2'(g);
                credit_bank  = credit_bank | pop_bank_q[2*g +: 2];
                credit_dir   = credit_dir | pop_dir_q[g];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n_q) begin
            credit_valid <= 1'b0;
            credit_queue <= '0;
        end else begin
            credit_valid <= |pop_valid_q;
            credit_queue <= {credit_group, credit_bank, credit_dir};
        end
    end

    // Protocol checks
    // Also gated by reset_seen, because rst_n_q starts random in gate-level runs.
    always_ff @(posedge clk) begin
        if (reset_seen && rst_n_q) begin
            assert ((pop_valid_q & (pop_valid_q - 4'd1)) == 4'd0);
        end
    end

endmodule
