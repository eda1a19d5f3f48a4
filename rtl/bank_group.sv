// One bank group of the slice: queues, bank timers, row state, head ages and candidate
module bank_group (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        reset_seen,
    input  logic        scan_en,
    input  logic        enq_valid,
    input  logic [1:0]  enq_bank,
    input  logic        enq_dir,
    input  logic [45:0] enq_entry,
    input  logic [7:0]  enq_signature,
    input  logic        pop_valid,
    input  logic [1:0]  pop_bank,
    input  logic        pop_dir,
    input  logic        force_valid,
    input  logic [1:0]  force_bank,
    input  logic        window_dir,
    input  logic [3:0]  load_activate,
    input  logic [3:0]  load_refresh,
    input  logic [3:0]  load_auto_close,
    input  logic [3:0]  load_precharge,
    input  logic [3:0]  row_open,
    input  logic [3:0]  column_done,
    input  logic        write_same_group,
    input  logic        write_other_group,
    input  logic [17:0] echo_row,
    input  logic [8:0]  activate_cycles,
    input  logic [6:0]  close_cycles,
    input  logic [6:0]  precharge_cycles,
    input  logic [6:0]  column_cycles,
    input  logic [6:0]  write_same_cycles,
    input  logic [6:0]  write_other_cycles,
    input  logic [9:0]  age_limit,
    output logic [51:0] cand,
    output logic [3:0]  bank_aged,
    output logic [3:0]  head_changed,
    output logic        read_eligible,
    output logic        write_eligible
);

    logic [7:0][45:0] head_entry;
    logic [7:0]       head_valid;
    logic [7:0]       head_blocked;
    logic [3:0]       oldest_write;
    logic [7:0]       head_bypass;
    logic [7:0]       head_refill;
    logic [17:0]      refill_row;
    logic [1:0]       refill_pending;
    logic [7:0]       head_valid_next;

    bank_queues u_queues (
        .clk             (clk),
        .rst_n           (rst_n),
        .reset_seen      (reset_seen),
        .scan_en         (scan_en),
        .enq_valid       (enq_valid),
        .enq_bank        (enq_bank),
        .enq_dir         (enq_dir),
        .enq_entry       (enq_entry),
        .enq_signature   (enq_signature),
        .pop_valid       (pop_valid),
        .pop_bank        (pop_bank),
        .pop_dir         (pop_dir),
        .head_entry      (head_entry),
        .head_valid      (head_valid),
        .head_blocked    (head_blocked),
        .oldest_write    (oldest_write),
        .head_bypass     (head_bypass),
        .head_refill     (head_refill),
        .refill_row      (refill_row),
        .refill_pending  (refill_pending),
        .head_valid_next (head_valid_next),
        .head_changed    (head_changed)
    );

    logic [3:0] activate_ready;
    logic [3:0] refresh_ready;
    logic [3:0] precharge_ready;
    logic [3:0] column_ready;
    logic       read_ready;

    bank_timers u_timers (
        .clk                (clk),
        .rst_n              (rst_n),
        .load_activate      (load_activate),
        .load_refresh       (load_refresh),
        .load_auto_close    (load_auto_close),
        .load_precharge     (load_precharge),
        .load_column        (row_open),
        .write_same_group   (write_same_group),
        .write_other_group  (write_other_group),
        .activate_cycles    (activate_cycles),
        .close_cycles       (close_cycles),
        .precharge_cycles   (precharge_cycles),
        .column_cycles      (column_cycles),
        .write_same_cycles  (write_same_cycles),
        .write_other_cycles (write_other_cycles),
        .activate_ready     (activate_ready),
        .refresh_ready      (refresh_ready),
        .precharge_ready    (precharge_ready),
        .column_ready       (column_ready),
        .read_ready         (read_ready)
    );

    logic [7:0][17:0] head_row;
    logic [7:0]       head_hint;
    logic [3:0]       expected_valid;
    logic [3:0][17:0] expected_row;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            head_row[q]  = head_entry[q][28:11];
            head_hint[q] = head_entry[q][29];
        end
    end

    // Every command that starts the activate timer closes the row
    row_state u_rows (
        .clk            (clk),
        .rst_n          (rst_n),
        .row_open       (row_open),
        .row_close      (load_activate),
        .column_done    (column_done),
        .echo_row       (echo_row),
        .pop_valid      (pop_valid),
        .pop_bank       (pop_bank),
        .pop_dir        (pop_dir),
        .head_row       (head_row),
        .head_hint      (head_hint),
        .expected_valid (expected_valid),
        .expected_row   (expected_row)
    );

    head_age u_ages (
        .clk             (clk),
        .rst_n           (rst_n),
        .head_load       (head_bypass | head_refill),
        .head_valid_next (head_valid_next),
        .age_limit       (age_limit),
        .bank_aged       (bank_aged)
    );

    candidate_select u_select (
        .clk             (clk),
        .rst_n           (rst_n),
        .head_bypass     (head_bypass),
        .head_refill     (head_refill),
        .enq_row         (enq_entry[28:11]),
        .refill_row      (refill_row),
        .expected_valid  (expected_valid),
        .expected_row    (expected_row),
        .activate_ready  (activate_ready),
        .refresh_ready   (refresh_ready),
        .precharge_ready (precharge_ready),
        .column_ready    (column_ready),
        .read_ready      (read_ready),
        .head_entry      (head_entry),
        .head_valid      (head_valid),
        .head_blocked    (head_blocked),
        .oldest_write    (oldest_write),
        .pop_valid       (pop_valid),
        .pop_bank        (pop_bank),
        .pop_dir         (pop_dir),
        .force_valid     (force_valid),
        .force_bank      (force_bank),
        .window_dir      (window_dir),
        .refill_pending  (refill_pending),
        .cand            (cand),
        .read_eligible   (read_eligible),
        .write_eligible  (write_eligible)
    );

endmodule
