// Orders the bank slots by the last change of their banks' oldest entries and names, for each
// rank, the oldest slot with an aged head. Only the upper triangle is stored, where pair (i, j)
// with i < j is set while slot i is older, and a slot whose head changed becomes the youngest.
// Each rank's forced bank goes to its slice as a registered force request, a cycle ahead of the
// pick loop, together with the rank whose forced slot comes first in the order. A forced head
// found not ready on a rank at its not-ready limit is deferred and keeps the rank's next
// not-ready credit. With two banks to a slot, a turn bit per slot lets both aged banks of the
// oldest slot be forced, lower bank first, before a head change sends the slot to the back.
module age_matrix #(
  parameter int AGE_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] bank_aged,
  input  logic [63:0] head_changed,
  input  logic [1:0]  not_ready_available,
  input  logic        defer_enable,
  input  logic [1:0]  force_deferred,
  output logic [3:0]  force_valid,
  output logic [7:0]  force_group,
  output logic [7:0]  force_bank,
  output logic        first_forced_rank,
  output logic [1:0]  not_ready_reserved
);

  localparam int BANKS_PER_SLOT = 64 / AGE_WIDTH;
  localparam int PAIRS = AGE_WIDTH * (AGE_WIDTH - 1) / 2;
  localparam int RANK_SLOTS = AGE_WIDTH / 2;

  function automatic int pair_index(int first, int second);
    return first * AGE_WIDTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [63:0]          force_target;
  logic [63:0]          deferred;
  logic [63:0]          deferred_next;
  logic [63:0]          bank_eligible;
  logic [AGE_WIDTH-1:0] slot_aged;
  logic [AGE_WIDTH-1:0] slot_changed;
  logic                 order_enable;
  logic                 order_clk;
  logic [PAIRS-1:0]     upper;
  logic [PAIRS-1:0]     upper_next;
  logic [AGE_WIDTH-1:0] older [AGE_WIDTH];
  logic [AGE_WIDTH-1:0] unaged_or_younger [AGE_WIDTH];
  logic [AGE_WIDTH-1:0] oldest;
  logic [RANK_SLOTS-1:0] rank1_first;
  logic [63:0]          bank_forced;
  logic [3:0]           local_bank [4];

  // Deferred banks
  // A bank is deferred when its forced head is not ready and its rank is at the not-ready limit.
  // It leaves the search until the limit frees, and it stays deferred until it has no aged head
  // or its oldest entry changes, so that no other not-ready head of its rank takes the credit it
  // waits for. A limit of 0 has no credit to wait for, so the force then stays until the head is
  // ready.
  for (genvar b = 0; b < 64; b++) begin : defer
    assign force_target[b] = force_valid[b / 16]
                           & ({force_group[(b / 16) * 2 +: 2], force_bank[(b / 16) * 2 +: 2]}
                              == 4'(b % 16));
    assign deferred_next[b] = (defer_enable & force_deferred[b / 32] & force_target[b])
                            | (deferred[b] & bank_aged[b] & ~head_changed[b]);
    assign bank_eligible[b] = bank_aged[b]
                            & ~(defer_enable & deferred[b] & ~not_ready_available[b / 32]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= '0;
      not_ready_reserved <= '0;
    end else begin
      deferred <= deferred_next;
      not_ready_reserved <= {|deferred_next[63:32], |deferred_next[31:0]};
    end
  end

  // Slot flags
  for (genvar s = 0; s < AGE_WIDTH; s++) begin : slot
    assign slot_aged[s] = |bank_eligible[s*BANKS_PER_SLOT +: BANKS_PER_SLOT];
  end

  // Pair turns
  // A head change keeps the slot in place while the other bank has an aged head that has not had
  // its forced grant in this turn, so a busy bank cannot keep sending its partner's aged head to
  // the back. The turn bit is set once the lower bank has changed and the upper bank is owed.
  if (BANKS_PER_SLOT == 2) begin : pairs
    logic [AGE_WIDTH-1:0] turn;
    logic [AGE_WIDTH-1:0] turn_next;
    logic [AGE_WIDTH-1:0] keep_place;

    for (genvar s = 0; s < AGE_WIDTH; s++) begin : pair
      logic lower_changed;
      logic upper_changed;

      assign lower_changed = head_changed[2*s] & ~head_changed[2*s + 1];
      assign upper_changed = head_changed[2*s + 1] & ~head_changed[2*s];
      assign keep_place[s] = (lower_changed & bank_eligible[2*s + 1])
                           | (upper_changed & ~turn[s] & bank_eligible[2*s]);
      assign slot_changed[s] = (head_changed[2*s] | head_changed[2*s + 1]) & ~keep_place[s];
      assign turn_next[s] = (lower_changed & bank_eligible[2*s + 1])
                          | (turn[s] & ~slot_changed[s]);

      assign bank_forced[2*s] = oldest[s] & bank_eligible[2*s]
                              & ~(turn[s] & bank_eligible[2*s + 1]);
      assign bank_forced[2*s + 1] = oldest[s] & bank_eligible[2*s + 1]
                                  & (turn[s] | ~bank_eligible[2*s]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        turn <= '0;
      else
        turn <= turn_next;
    end
  end else begin : singles
    assign slot_changed = head_changed[AGE_WIDTH-1:0];
    assign bank_forced = oldest & bank_eligible;
  end

  // Order update
  // Slots that change in the same cycle keep their index order.
  for (genvar i = 0; i < AGE_WIDTH; i++) begin : row
    for (genvar j = i + 1; j < AGE_WIDTH; j++) begin : column
      localparam int PAIR = pair_index(i, j);
      assign upper_next[PAIR] = slot_changed[j] | (upper[PAIR] & ~slot_changed[i]);
    end
  end

  // The order only moves when a head changes, so its flops take a gated clock.
  assign order_enable = ~rst_n | (|slot_changed);

  clock_gate u_order_gate (
    .clk       (clk),
    .enable    (order_enable),
    .scan_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    if (!rst_n)
      upper <= '1;
    else
      upper <= upper_next;
  end

  // Full relation
  for (genvar s = 0; s < AGE_WIDTH; s++) begin : relation_row
    for (genvar t = 0; t < AGE_WIDTH; t++) begin : relation_column
      if (s < t) begin : above
        assign older[s][t] = upper[pair_index(s, t)];
      end else if (s > t) begin : below
        assign older[s][t] = ~upper[pair_index(t, s)];
      end else begin : diagonal
        assign older[s][t] = 1'b1;
      end
    end
  end

  // Oldest aged slot of each rank
  // Each rank has its own search, so that a rank without credits cannot hold back the aged heads
  // of the other. The rest of a rank 1 row tells whether that rank's slot comes first.
  for (genvar s = 0; s < AGE_WIDTH; s++) begin : search
    localparam int OWN = (s / RANK_SLOTS) * RANK_SLOTS;
    assign unaged_or_younger[s] = older[s] | ~slot_aged;
    assign oldest[s] = slot_aged[s] & (&unaged_or_younger[s][OWN +: RANK_SLOTS]);
    if (s >= RANK_SLOTS) begin : first
      assign rank1_first[s - RANK_SLOTS] = oldest[s] & (&unaged_or_younger[s][0 +: RANK_SLOTS]);
    end
  end

  // Force request per slice
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      local_bank[s] = '0;
      for (int b = 0; b < 16; b++) begin
        if (bank_forced[s*16 + b])
          local_bank[s] = local_bank[s] | 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid <= '0;
      force_group <= '0;
      force_bank <= '0;
      first_forced_rank <= 1'b0;
    end else begin
      first_forced_rank <= |rank1_first;
      for (int s = 0; s < 4; s++) begin
        force_valid[s] <= |bank_forced[s*16 +: 16];
        force_group[s*2 +: 2] <= local_bank[s][3:2];
        force_bank[s*2 +: 2] <= local_bank[s][1:0];
      end
    end
  end

endmodule
