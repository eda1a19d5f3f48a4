// Batch former partition. It registers the 16 bank-group candidates with the slices' status, grants
// one candidate a cycle, and returns the pops, the window direction and the force requests.
module batch_former #(
  parameter int AGE_WIDTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The scan chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out,
  input  logic [831:0] cand,
  input  logic [63:0]  bank_aged,
  input  logic [63:0]  head_changed,
  input  logic [27:0]  write_count,
  input  logic [15:0]  read_eligible,
  input  logic [15:0]  write_eligible,
  input  logic         echo_column,
  input  logic         echo_rank,
  input  logic [2:0]   echo_group,
  input  logic [1:0]   echo_bank,
  input  logic [8:0]   write_high,
  input  logic [8:0]   write_low,
  input  logic [7:0]   read_to_write_cost,
  input  logic [7:0]   write_to_read_cost,
  input  logic [3:0]   grant_credits,
  input  logic [3:0]   nready_credits,
  output logic         window_dir,
  output logic [15:0]  pop_valid,
  output logic [31:0]  pop_bank,
  output logic [15:0]  pop_dir,
  output logic [3:0]   force_valid,
  output logic [7:0]   force_group,
  output logic [7:0]   force_bank,
  output logic         grant_valid,
  output logic [53:0]  grant_data
);

  logic         rst_n_q;
  logic [831:0] cand_q;
  logic [63:0]  bank_aged_q;
  logic [63:0]  head_changed_q;
  logic [27:0]  write_count_q;
  logic [15:0]  read_eligible_q;
  logic [15:0]  write_eligible_q;
  logic         echo_column_q;
  logic [5:0]   echo_target_q;
  logic [8:0]   write_high_q;
  logic [8:0]   write_low_q;
  logic [7:0]   read_to_write_cost_q;
  logic [7:0]   write_to_read_cost_q;
  logic [3:0]   grant_credits_q;
  logic [3:0]   nready_credits_q;

  logic         proposed_dir;
  logic         both_write;
  logic         window_next;
  logic [15:0]  read_offered;
  logic [15:0]  write_offered;
  logic [1:0]   rank_available;
  logic [1:0]   not_ready_available;
  logic [1:0]   not_ready_reserved;
  logic [1:0]   force_deferred;
  logic         first_forced_rank;
  logic [1:0]   rank_taken;
  logic [1:0]   rank_not_ready_taken;
  logic         granted_not_ready;

  assign scan_out = '0;

  // Input registers
  // They have no reset because they reload every cycle, and the slices and the top drive their
  // reset values for as long as rst_n is asserted.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    cand_q <= cand;
    bank_aged_q <= bank_aged;
    head_changed_q <= head_changed;
    write_count_q <= write_count;
    read_eligible_q <= read_eligible;
    write_eligible_q <= write_eligible;
    echo_column_q <= echo_column;
    echo_target_q <= {echo_rank, echo_group, echo_bank};
    write_high_q <= write_high;
    write_low_q <= write_low;
    read_to_write_cost_q <= read_to_write_cost;
    write_to_read_cost_q <= write_to_read_cost;
    grant_credits_q <= grant_credits;
    nready_credits_q <= nready_credits;
  end

  window_control u_window (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .write_count        (write_count_q),
    .read_eligible      (read_eligible_q),
    .write_eligible     (write_eligible_q),
    .read_offered       (read_offered),
    .write_offered      (write_offered),
    .write_high         (write_high_q),
    .write_low          (write_low_q),
    .read_to_write_cost (read_to_write_cost_q),
    .write_to_read_cost (write_to_read_cost_q),
    .window_next        (window_next),
    .window_dir         (window_dir),
    .proposed_dir       (proposed_dir),
    .both_write         (both_write)
  );

  grant_credits u_credits (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .rank_depth           (grant_credits_q),
    .not_ready_limit      (nready_credits_q),
    .echo_column          (echo_column_q),
    .echo_bank            (echo_target_q),
    .rank_taken           (rank_taken),
    .rank_not_ready_taken (rank_not_ready_taken),
    .granted              (grant_valid),
    .granted_not_ready    (granted_not_ready),
    .granted_bank         (grant_data[51:46]),
    .rank_available       (rank_available),
    .not_ready_available  (not_ready_available)
  );

  age_matrix #(
    .AGE_WIDTH (AGE_WIDTH)
  ) u_age (
    .clk                 (clk),
    .rst_n               (rst_n_q),
    .scan_en             (scan_en),
    .bank_aged           (bank_aged_q),
    .head_changed        (head_changed_q),
    .not_ready_available (not_ready_available),
    .defer_enable        (nready_credits_q != 4'd0),
    .force_deferred      (force_deferred),
    .force_valid         (force_valid),
    .force_group         (force_group),
    .force_bank          (force_bank),
    .first_forced_rank   (first_forced_rank),
    .not_ready_reserved  (not_ready_reserved)
  );

  pick_loop u_pick (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .cand                 (cand_q),
    .force_valid          (force_valid),
    .force_group          (force_group),
    .force_bank           (force_bank),
    .first_forced_rank    (first_forced_rank),
    .proposed_dir         (proposed_dir),
    .both_write           (both_write),
    .read_eligible        (read_eligible_q),
    .write_eligible       (write_eligible_q),
    .rank_available       (rank_available),
    .not_ready_available  (not_ready_available),
    .not_ready_reserved   (not_ready_reserved),
    .read_offered         (read_offered),
    .write_offered        (write_offered),
    .window_next          (window_next),
    .rank_taken           (rank_taken),
    .rank_not_ready_taken (rank_not_ready_taken),
    .granted_not_ready    (granted_not_ready),
    .force_deferred       (force_deferred),
    .grant_valid          (grant_valid),
    .grant_data           (grant_data),
    .pop_valid            (pop_valid),
    .pop_bank             (pop_bank),
    .pop_dir              (pop_dir)
  );

endmodule
