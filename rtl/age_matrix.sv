// Orders the bank slots by the time their oldest heads became heads and names the oldest slot
// with an aged head. Only the upper triangle is stored, where pair (i, j) with i < j is set while
// slot i is older. A slot whose head changed becomes the youngest, and slots that change in the
// same cycle keep their index order. The forced bank goes to its slice as one registered force
// request, a cycle ahead of the pick loop that serves it.
module age_matrix #(
  parameter int AGE_WIDTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] bank_aged,
  input  logic [63:0] head_changed,
  output logic [3:0]  force_valid,
  output logic [7:0]  force_group,
  output logic [7:0]  force_bank
);

  localparam int BANKS_PER_SLOT = 64 / AGE_WIDTH;
  localparam int PAIRS = AGE_WIDTH * (AGE_WIDTH - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * AGE_WIDTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [AGE_WIDTH-1:0] slot_aged;
  logic [AGE_WIDTH-1:0] slot_changed;
  logic                 order_enable;
  logic                 order_clk;
  logic [PAIRS-1:0]     upper;
  logic [PAIRS-1:0]     upper_next;
  logic [AGE_WIDTH-1:0] older [AGE_WIDTH];
  logic [AGE_WIDTH-1:0] oldest;
  logic [63:0]          bank_forced;
  logic [3:0]           local_bank [4];

  // Slot flags
  for (genvar s = 0; s < AGE_WIDTH; s++) begin : slot
    assign slot_aged[s] = |bank_aged[s*BANKS_PER_SLOT +: BANKS_PER_SLOT];
    assign slot_changed[s] = |head_changed[s*BANKS_PER_SLOT +: BANKS_PER_SLOT];
  end

  // Order update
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

  // Oldest aged slot
  for (genvar s = 0; s < AGE_WIDTH; s++) begin : search
    assign oldest[s] = slot_aged[s] & (&(older[s] | ~slot_aged));
  end

  // With two banks to a slot, the lower aged bank of the pair is forced first.
  for (genvar b = 0; b < 64; b++) begin : bank
    localparam int FIRST = (b / BANKS_PER_SLOT) * BANKS_PER_SLOT;
    if (b == FIRST) begin : first_of_slot
      assign bank_forced[b] = oldest[b / BANKS_PER_SLOT] & bank_aged[b];
    end else begin : later_in_slot
      assign bank_forced[b] = oldest[b / BANKS_PER_SLOT] & bank_aged[b]
                            & ~(|bank_aged[FIRST +: b - FIRST]);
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
    end else begin
      for (int s = 0; s < 4; s++) begin
        force_valid[s] <= |bank_forced[s*16 +: 16];
        force_group[s*2 +: 2] <= local_bank[s][3:2];
        force_bank[s*2 +: 2] <= local_bank[s][1:0];
      end
    end
  end

endmodule
