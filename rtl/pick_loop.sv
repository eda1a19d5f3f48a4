// Picks one of the 16 registered bank-group candidates in a single cycle and loads the grant and
// pop output registers from the same one-hot. A forced candidate goes first and turns the window
// to its own direction, and only one of the two ranks' forces is served in a cycle. Every other
// qualified candidate is compared pairwise with the others of its direction, by class (ready row
// hit, ready row miss, not ready) and then by position after the group last picked in turn, and
// loses to any offer of the other direction when that direction gets the window. A picked bank
// group is held until its candidate shows the other pick parity.
module pick_loop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [831:0] cand,
  input  logic [3:0]   force_valid,
  input  logic [7:0]   force_group,
  input  logic [7:0]   force_bank,
  input  logic         first_forced_rank,
  input  logic         proposed_dir,
  input  logic         both_write,
  input  logic [15:0]  read_eligible,
  input  logic [15:0]  write_eligible,
  input  logic [1:0]   rank_available,
  input  logic [1:0]   not_ready_available,
  input  logic [1:0]   not_ready_reserved,
  output logic [15:0]  read_offered,
  output logic [15:0]  write_offered,
  output logic         window_next,
  output logic [1:0]   rank_taken,
  output logic [1:0]   rank_not_ready_taken,
  output logic         granted_not_ready,
  output logic [1:0]   force_deferred,
  output logic         grant_valid,
  output logic [53:0]  grant_data,
  output logic [15:0]  pop_valid,
  output logic [31:0]  pop_bank,
  output logic [15:0]  pop_dir
);

  logic [15:0][1:0]  cand_class;
  logic [15:0]       cand_dir;
  logic [15:0][1:0]  cand_bank;
  logic [15:0]       cand_parity;
  logic [15:0][45:0] cand_entry;

  logic [15:0] hold_one;
  logic [15:0] hold_zero;
  logic [15:0] after_last;

  logic [15:0]       held;
  logic [15:0]       offered;
  logic [15:0]       not_ready;
  logic [1:0]        not_ready_open;
  logic [15:0]       force_match;
  logic [1:0]        force_open;
  logic [15:0]       credit;
  logic [15:0]       qualified;
  logic [15:0]       forced;
  logic              forced_any;
  logic [15:0][15:0] ahead;
  logic [15:0]       other_wins;
  logic [15:0][15:0] blocks;
  logic [15:0]       picked;
  logic [15:0]       rotated;
  logic              picked_any;
  logic [15:0]       after_picked;

  logic [45:0] picked_entry;
  logic [3:0]  picked_group;
  logic [1:0]  picked_bank;
  logic        picked_dir;
  logic        picked_hit;

  // Groups strictly below each bit
  function automatic logic [15:0] below(logic [15:0] request);
    logic [15:0] seen;
    seen = request << 1;
    for (int step = 1; step < 16; step = step * 2)
      seen = seen | (seen << step);
    return seen;
  endfunction

  // Candidate fields
  for (genvar g = 0; g < 16; g++) begin : field
    assign cand_entry[g] = cand[g*52 +: 46];
    assign cand_parity[g] = cand[g*52 + 46];
    assign cand_bank[g] = cand[g*52 + 47 +: 2];
    assign cand_dir[g] = cand[g*52 + 49];
    assign cand_class[g] = cand[g*52 + 50 +: 2];
  end

  // Qualify
  // A picked group holds every candidate that carries the parity it was picked with, until one
  // with the other parity shows the pop. The flag is kept per parity, so the hold costs one
  // multiplexer after the candidate flop. A not-ready credit kept for a deferred aged head is
  // closed to every other candidate of its rank, but not to the forced one.
  assign not_ready_open = not_ready_available & ~not_ready_reserved;

  // Force of each rank
  // A rank's force can be served while the rank has a credit and its forced candidate was not
  // found stalled, not ready at the rank's not-ready limit, in the cycle before. Of two such
  // ranks the one whose forced slot comes first is served, so at most one candidate is forced.
  // Every term is a flop output, which keeps them off the path from the force request to the
  // grant register.
  logic [1:0] force_stalled;
  logic [1:0] force_ready;
  logic [1:0] rank_forced;

  for (genvar r = 0; r < 2; r++) begin : rank
    assign force_ready[r] = rank_available[r] & ~force_stalled[r];
    assign force_open[r] = force_ready[r]
                         & ((first_forced_rank == 1'(r)) | ~force_ready[1 - r]);
    assign rank_forced[r] = force_valid[2 * r] | force_valid[2 * r + 1];
  end

  // Credits kept for a waiting force
  // A rank whose force waits behind the other rank's keeps its credits for its aged head, so the
  // first credit that comes back to it is not taken by another of its heads. A stalled force
  // keeps nothing, and the rank's ready heads go on.
  logic [1:0] credit_open;

  for (genvar r = 0; r < 2; r++) begin : reserve
    assign credit_open[r] = rank_available[r] & ~(rank_forced[r] & force_ready[r] & ~force_open[r]);
  end

  for (genvar g = 0; g < 16; g++) begin : qualify
    assign held[g] = cand_parity[g] ? hold_one[g] : hold_zero[g];
    assign not_ready[g] = cand_class[g] == 2'd1;
    assign offered[g] = ~held[g] & (cand_class[g] != 2'd0);
    assign read_offered[g] = offered[g] & ~cand_dir[g];
    assign write_offered[g] = offered[g] & cand_dir[g];
    assign credit[g] = credit_open[g / 8] & (cand_class[g][1] | not_ready_open[g / 8]);
    assign qualified[g] = offered[g] & credit[g];
    assign force_match[g] = offered[g]
                          & force_valid[g / 4]
                          & (force_group[(g / 4) * 2 +: 2] == 2'(g % 4))
                          & (force_bank[(g / 4) * 2 +: 2] == cand_bank[g]);
    assign forced[g] = force_match[g]
                     & force_open[g / 8]
                     & (cand_class[g][1] | not_ready_available[g / 8]);
  end

  assign forced_any = |forced;

  // Forced head that cannot qualify
  // The age matrix stops forcing a not-ready head while its rank is at the not-ready limit, so
  // that its bank group offers its other heads again. A rank out of credits keeps its force.
  assign force_deferred[0] = |(force_match[7:0] & not_ready[7:0]) & ~not_ready_available[0];
  assign force_deferred[1] = |(force_match[15:8] & not_ready[15:8]) & ~not_ready_available[1];

  // Pairwise order
  // Candidate k is ahead of g when its class is higher, or equal and k comes first after the
  // group picked last. Groups above the pointer come first, each half in index order.
  for (genvar g = 0; g < 16; g++) begin : order_row
    for (genvar k = 0; k < 16; k++) begin : order_column
      if (k == g) begin : self
        assign ahead[g][k] = 1'b0;
      end else begin : other
        logic rotation_first;
        if (k < g) begin : lower
          assign rotation_first = after_last[k] | ~after_last[g];
        end else begin : higher
          assign rotation_first = after_last[k] & ~after_last[g];
        end
        assign ahead[g][k] = (cand_class[k] > cand_class[g])
                           | ((cand_class[k] == cand_class[g]) & rotation_first);
      end
    end
  end

  // Pick
  // A candidate is taken when nothing blocks it: a forced candidate, a qualified one of its own
  // direction that is ahead of it, or work of the other direction, offered or reported, when
  // that direction would win the window. We fold the window decision into the same wide NOR as
  // the order, so that it runs beside the order instead of after it.
  for (genvar g = 0; g < 16; g++) begin : pick
    assign other_wins[g] = cand_dir[g] ? ~both_write : both_write;
    for (genvar k = 0; k < 16; k++) begin : against
      logic other_reported;
      assign other_reported = cand_dir[g] ? read_eligible[k] : write_eligible[k];
      if (k == g) begin : self
        assign blocks[g][k] = other_wins[g] & other_reported;
      end else begin : other
        logic same_dir;
        assign same_dir = cand_dir[k] == cand_dir[g];
        assign blocks[g][k] = forced[k]
                            | (offered[k] & (same_dir ? credit[k] & ahead[g][k] : other_wins[g]))
                            | (other_wins[g] & other_reported);
      end
    end
    assign picked[g] = forced[g] | (qualified[g] & ~|blocks[g]);
    assign rotated[g] = ~forced[g] & qualified[g] & ~|blocks[g];
  end

  assign picked_any = |picked;

  // Rotation pointer
  // Only picks in turn move the pointer. After a force, a moved pointer can hand the next grant to
  // the group picked just before it, and when the forced head issues no column soon, the back end
  // finds two columns of that group in a row and holds the second for tCCD_L. The picks in turn
  // are formed beside picked, not masked from it, so the pointer path gains no gate.
  assign after_picked = |rotated ? below(rotated) : after_last;

  assign window_next = forced_any ? |(forced & cand_dir) : proposed_dir;
  assign rank_taken[0] = |picked[7:0];
  assign rank_taken[1] = |picked[15:8];
  assign rank_not_ready_taken[0] = |(picked[7:0] & not_ready[7:0]);
  assign rank_not_ready_taken[1] = |(picked[15:8] & not_ready[15:8]);

  // Grant multiplexer
  always_comb begin
    picked_entry = '0;
    picked_group = '0;
    picked_bank = '0;
    picked_dir = 1'b0;
    picked_hit = 1'b0;
    for (int g = 0; g < 16; g++) begin
      picked_entry = picked_entry | (cand_entry[g] & {46{picked[g]}});
      picked_group = picked_group | (4'(g) & {4{picked[g]}});
      picked_bank = picked_bank | (cand_bank[g] & {2{picked[g]}});
      picked_dir = picked_dir | (cand_dir[g] & picked[g]);
      picked_hit = picked_hit | (&cand_class[g] & picked[g]);
    end
  end

  // Rotation pointer and hold flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '1;
      hold_one <= '0;
      hold_zero <= '0;
      force_stalled <= '0;
    end else begin
      after_last <= after_picked;
      force_stalled <= force_deferred;
      for (int g = 0; g < 16; g++) begin
        if (picked[g]) begin
          hold_one[g] <= cand_parity[g];
          hold_zero[g] <= ~cand_parity[g];
        end else begin
          hold_one[g] <= hold_one[g] & cand_parity[g];
          hold_zero[g] <= hold_zero[g] & ~cand_parity[g];
        end
      end
    end
  end

  // Grant and pop registers
  // The data fields are zero whenever nothing is picked, so they are left without a reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      granted_not_ready <= 1'b0;
      pop_valid <= '0;
    end else begin
      grant_valid <= picked_any;
      granted_not_ready <= |(picked & not_ready);
      pop_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    grant_data <= {picked_dir, picked_hit, picked_group, picked_bank, picked_entry};
    for (int g = 0; g < 16; g++) begin
      pop_bank[g*2 +: 2] <= cand_bank[g] & {2{picked[g]}};
      pop_dir[g] <= cand_dir[g] & picked[g];
    end
  end

endmodule
