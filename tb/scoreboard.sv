`timescale 1ns / 1ps

// Grant checks: exactly once, fields, order, latency, age and reset
module scoreboard
  import snipefish_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_allowed,
  input  logic [1:0]  rank_idle,
  input  logic [1:0]  rank_full,
  input  logic        desc_valid,
  input  logic [55:0] desc_data,
  input  logic        credit_return,
  input  logic        grant_valid,
  input  logic [53:0] grant_data
);

  localparam int EMPTY_LATENCY = 8;
  localparam int GROUP_SPACING = 4;
  localparam int AGE_MARGIN = 16;
  localparam int FORCED_GRANT_CYCLES = 12;

  typedef struct {
    logic [15:0] tag;
    longint      accepted_at;
    logic [6:0]  queue;
    logic [30:0] burst;
    logic        direction;
    bit          probe;
    longint      entered_at;
    longint      full_at_entry;
  } pending_t;

  int unsigned errors;
  bit          accepting;
  logic        reset_before;
  bit          armed;
  int unsigned reset_edges;
  longint      cycle;
  longint      last_grant_cycle;
  int unsigned accepted;
  int unsigned granted;
  int unsigned probes;
  int          worst_probe_latency;
  int          worst_latency;
  int          worst_age_wait;
  int unsigned age_checks;
  int unsigned age_limit;
  int unsigned rows_checked;
  bit          granted_now;
  logic        granted_rank;

  longint      full_cycles [2];
  int unsigned startup_pulses;

  expectation_t expected [logic [15:0]];
  pending_t     pending [$];
  longint       queue_last_grant [128];
  longint       queue_full_at_grant [128];
  logic [15:0]  intake_order [$];
  longint       group_last_grant [16];
  longint       aged_grants [$];

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR scoreboard at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_grant(logic [55:0] desc, expectation_t expectation);
    expected[desc_tag(desc)] = expectation;
  endfunction

  function automatic void clear_statistics();
    worst_latency = 0;
    worst_age_wait = 0;
  endfunction

  function automatic bit empty();
    return pending.size() == 0;
  endfunction

  initial begin
    errors = 0;
    accepting = 0;
    reset_before = 1;
    armed = 0;
    reset_edges = 0;
    cycle = 0;
    last_grant_cycle = 0;
    accepted = 0;
    granted = 0;
    probes = 0;
    worst_probe_latency = 0;
    worst_latency = 0;
    worst_age_wait = 0;
    age_checks = 0;
    age_limit = 256;
    rows_checked = 0;
    granted_now = 0;
    granted_rank = 0;
    full_cycles = '{0, 0};
    startup_pulses = 0;
    clear_queues();
  end

  function automatic void clear_queues();
    foreach (queue_last_grant[i]) begin
      queue_last_grant[i] = -1;
      queue_full_at_grant[i] = 0;
    end
    foreach (group_last_grant[i])
      group_last_grant[i] = -100;
  endfunction

  function automatic void check_grant(logic [53:0] grant);
    logic [15:0] tag;
    expectation_t expectation;
    logic [53:0] mask;
    int found;
    pending_t entry;
    longint head_since;
    longint full_since;
    int latency;
    int wait_cycles;
    int allowance;
    int group;

    tag = grant_tag(grant);
    found = -1;
    foreach (pending[i])
      if (pending[i].tag == tag) begin
        found = i;
        break;
      end
    if (found < 0) begin
      report($sformatf("grant of tag %h that is not waiting (never accepted, granted before, or lost to a reset)", tag));
      return;
    end
    entry = pending[found];

    // Fields
    expectation = expected[tag];
    mask = {1'b1, expectation[54], 52'hF_FFFF_FFFF_FFFF};
    if ((grant & mask) != (expectation[53:0] & mask)) begin
      if (expectation[54])
        report($sformatf("tag %h granted as %h, expected %h", tag, grant, expectation[53:0]));
      else
        report($sformatf("tag %h granted as %h, expected %h apart from the row-hit flag", tag, grant,
                         expectation[53:0]));
    end
    if (expectation[54])
      rows_checked++;

    // Order
    for (int i = 0; i < found; i++) begin
      if (pending[i].queue == entry.queue)
        report($sformatf("tag %h granted before the older tag %h of its queue", tag, pending[i].tag));
      else if (pending[i].burst == entry.burst && pending[i].direction != entry.direction)
        report($sformatf("tag %h granted before the older tag %h of the other direction to its burst",
                         tag, pending[i].tag));
    end

    // Latency
    latency = int'(cycle - entry.accepted_at);
    if (latency > worst_latency)
      worst_latency = latency;
    if (entry.probe) begin
      probes++;
      if (latency > worst_probe_latency)
        worst_probe_latency = latency;
      if (latency != EMPTY_LATENCY)
        report($sformatf("tag %h into an empty block granted after %0d cycles, not %0d", tag, latency, EMPTY_LATENCY));
    end

    // Bank-group spacing
    group = grant_queue(grant) >> 3;
    if (cycle - group_last_grant[group] < GROUP_SPACING)
      report($sformatf("tag %h granted %0d cycles after the previous grant of its bank group",
                       tag, cycle - group_last_grant[group]));
    group_last_grant[group] = cycle;

    // Age, from the cycle the entry became its queue's head, plus cycles with its rank out of credits
    if (expectation[55]) begin
      head_since = entry.entered_at;
      full_since = entry.full_at_entry;
      if (queue_last_grant[entry.queue] > head_since) begin
        head_since = queue_last_grant[entry.queue];
        full_since = queue_full_at_grant[entry.queue];
      end
      allowance = int'(age_limit) + AGE_MARGIN + int'(full_cycles[entry.queue[6]] - full_since);
      foreach (aged_grants[i])
        if (aged_grants[i] > head_since)
          allowance += FORCED_GRANT_CYCLES;
      wait_cycles = int'(cycle - head_since);
      age_checks++;
      if (wait_cycles > worst_age_wait)
        worst_age_wait = wait_cycles;
      if (wait_cycles > allowance)
        report($sformatf("tag %h waited %0d cycles as a head, allowed %0d with age limit %0d", tag,
                         wait_cycles, allowance, age_limit));
      aged_grants.push_back(cycle);
    end

    queue_last_grant[entry.queue] = cycle;
    queue_full_at_grant[entry.queue] = full_cycles[entry.queue[6]];
    pending.delete(found);
    granted++;
  endfunction

  // Credits after the first eight come back in intake order, two cycles after a descriptor that did not wait
  function automatic void note_departure();
    logic [15:0] tag;
    if (startup_pulses < INTAKE_DEPTH) begin
      startup_pulses++;
      return;
    end
    if (intake_order.size() == 0)
      return;
    tag = intake_order.pop_front();
    foreach (pending[i])
      if (pending[i].tag == tag && cycle - 2 > pending[i].entered_at) begin
        pending[i].entered_at = cycle - 2;
        pending[i].full_at_entry = full_cycles[pending[i].queue[6]];
      end
  endfunction

  function automatic void take_descriptor(logic [55:0] desc);
    pending_t entry;
    expectation_t expectation;
    if (!expected.exists(desc_tag(desc))) begin
      report($sformatf("descriptor %h accepted with no expectation", desc));
      return;
    end
    expectation = expected[desc_tag(desc)];
    entry.tag = desc_tag(desc);
    entry.accepted_at = cycle;
    entry.queue = grant_queue(expectation[53:0]);
    entry.burst = grant_burst(expectation[53:0]);
    entry.direction = desc_direction(desc);
    entry.probe = pending.size() == 0 && probe_allowed && rank_idle[entry.queue[6]]
                  && !(granted_now && granted_rank == entry.queue[6]);
    entry.entered_at = cycle;
    entry.full_at_entry = full_cycles[entry.queue[6]];
    pending.push_back(entry);
    intake_order.push_back(entry.tag);
    accepted++;
  endfunction

  // Grants first, so that a queue emptied in this cycle counts as empty. At power-up the outputs
  // are judged only once the reset has had three edges to act, since the flops start unknown.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_before <= rst_n;
    reset_edges <= rst_n ? 0 : reset_edges + 1;
    armed <= armed || rst_n || reset_edges >= 2;
    for (int r = 0; r < 2; r++)
      if (rank_full[r])
        full_cycles[r] <= full_cycles[r] + 1;
    granted_now = 0;
    if (grant_valid && armed) begin
      if (!reset_before)
        report("grant_valid while rst_n is asserted");
      else if (!accepting)
        report("grant_valid before the block left reset");
      else begin
        check_grant(grant_data);
        granted_now = 1;
        granted_rank = grant_data[51];
      end
      last_grant_cycle <= cycle;
    end
    if (!rst_n) begin
      accepting <= 0;
      pending.delete();
      intake_order.delete();
      startup_pulses = 0;
      clear_queues();
    end
    else begin
      if (credit_return)
        note_departure();
      if (desc_valid && (accepting || credit_return))
        take_descriptor(desc_data);
      if (credit_return)
        accepting <= 1;
    end
  end

endmodule
