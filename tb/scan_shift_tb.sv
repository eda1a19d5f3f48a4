`timescale 1ns / 1ps

// Shifts a random pattern through every scan chain of one level's netlist at once
module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode
  // Both top clocks run in phase, because no chain crosses between them.
`ifdef SCAN_TOP
  snipefish dut (
    .clk       (clk),
    .reg_clk   (clk),
    .rst_n     (1'b1),
    .reg_rst_n (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // One bit a chain, indexed by cycle
  // Arrays of queues would be simpler, but Verilator 5.046 mixes up their elements.
  int                lengths [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];

  // Delay and polarity at which the last WINDOW samples repeat the pattern, or -1
  function automatic int measure(int chain, output bit inverted);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++) begin
          match = observed[cycle][chain] == (pattern[cycle - delay][chain] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // Samples after the expected delay that differ from the pattern
  function automatic int misses(int chain);
    int count = 0;
    int length = lengths[chain];
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (observed[cycle][chain] !== (pattern[cycle - length][chain] ^ length[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  initial begin
    int seed = 1;
    int longest = 0;
    int failed = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN_SHIFT ERROR no length for chain %0d", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end

    // Twice the longest chain, so that a chain up to that long is still measured
    cycles = 2 * longest + WINDOW;
    pattern = new[cycles];
    observed = new[cycles];

    // Shift
    // scan_out is sampled with the clock low, after as many rising edges as the cycle's index.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int measured;
      int wrong;
      string verdict;
      string found;
      measured = measure(chain, inverted);
      wrong = misses(chain);
      verdict = wrong == 0 ? "PASS" : "FAIL";
      found = measured < 0 ? "none" : $sformatf("%0d %s", measured, polarity_name(inverted));
      if (wrong != 0) begin
        failed++;
      end
      $display("SCAN_SHIFT chain %2d %s measured %s, expected %0d %s, %0d of %0d bits wrong", chain, verdict,
               found, lengths[chain], polarity_name(lengths[chain][0]), wrong, cycles - lengths[chain]);
    end
    $display("SCAN_SHIFT DONE %0d of %0d chains failed after %0d cycles", failed, CHAINS, cycles);
    $finish;
  end

endmodule
