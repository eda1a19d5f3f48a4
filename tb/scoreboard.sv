`timescale 1ns / 1ps

// Grant checks: exactly once, fields, order, latency, age, row-hit flag, readiness and reset
module scoreboard
  import snipefish_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        probe_allowed,
  input  logic [1:0]  rank_idle,
  input  logic [1:0]  rank_full,
  input  logic [3:0]  rank_depth,
  input  logic        desc_valid,
  input  logic [55:0] desc_data,
  input  logic        credit_return,
  input  logic [31:0] echo_data,
  input  logic        grant_valid,
  input  logic [53:0] grant_data
);

  localparam int EMPTY_LATENCY = 8;
  localparam int GROUP_SPACING = 4;
  localparam int AGE_MARGIN = 16;
  localparam int FORCED_GRANT_CYCLES = 12;
  localparam int AGE_ORDER_MARGIN = 4;
  localparam int FORCED_GRANTS_AHEAD = 63;
  localparam int ORDER_HISTORY = 4096;
  localparam int ORDER_SETTLE = 16;
  localparam int CREDIT_RETURN = 6;
  localparam int ECHO_HORIZON = 9;
  localparam int TIMER_HORIZON = 11;
  localparam int UNSETTLED = -1;
  localparam longint LONG_AGO = -100000;

  typedef struct {
    logic [15:0] tag;
    longint      accepted_at;
    logic [6:0]  queue;
    logic [30:0] burst;
    logic        direction;
    bit          probe;
    longint      entered_at;
    longint      full_at_entry;
    bit          forced_only;
    bit          departed;
  } pending_t;

  // A timer runs out between two DRAM clocks, which differ only while a timing register is written
  typedef struct {
    longint first;
    longint last;
  } deadline_t;

  int unsigned errors;
  int          age_width;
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
  int unsigned order_checks;
  int unsigned age_limit;
  int unsigned rows_checked;
  bit          granted_now;
  logic        granted_rank;
  int unsigned flags_judged;
  int unsigned hits_judged;
  int unsigned readiness_judged;
  bit          ready_only;
  int unsigned not_ready_limit;
  timings_t    timing_shortest;
  timings_t    timing_longest;

  // Bank state as the echoes and grants leave it, by hashed bank {rank, group, bank}
  bit          open_bank [64];
  logic [17:0] open_row [64];
  int unsigned in_flight [64];
  logic [17:0] granted_row [64];
  bit          granted_hint [64];
  deadline_t   activate_deadline [64];
  deadline_t   precharge_deadline [64];
  deadline_t   column_deadline [64];
  deadline_t   refresh_deadline [64];
  deadline_t   read_deadline [16];
  longint      activated_at [64];
  longint      touched [64];
  longint      rank_written [2];

  longint      full_cycles [2];
  int unsigned startup_pulses;

  // Grant credits as the pins show them
  int unsigned rank_grants [2];
  int unsigned rank_columns [2];
  longint      recent_columns [2][$];

  // Grants made inside a refresh, as the block must count them against the not-ready limit. A
  // bank's window opens once the block can see the REFab or REFsb and closes when its timer runs
  // out. Each column echo takes one off a bank with a nonzero count, judged 3 cycles after the
  // echo, and frees the rank 6 cycles after it.
  typedef struct {
    longint      at;
    int          bank;
  } column_echo_t;

  longint       refresh_from [64];
  longint       refresh_until [64];
  int unsigned  refresh_count [64];
  int unsigned  refresh_outstanding [2];
  longint       refresh_drops [2][$];
  column_echo_t refresh_columns [$];
  int unsigned  refresh_grants;
  int unsigned  refresh_peak;

  // Cycles in which each bank's oldest entry changed, the latest last, and the spans in which each
  // bank held an aged head that has since been granted
  longint      bank_moves [64][$];
  longint      aged_from [64][$];
  longint      aged_to [64][$];

  // Place of each slot in the order of forcing, as far as its changes have settled
  typedef struct {
    longint place;
    bit     owed;
    bit     settled;
  } slot_state_t;

  slot_state_t slot_settled [64];
  longint      slot_settled_upto [64];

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
    order_checks = 0;
    age_width = 0;
    age_limit = 256;
    rows_checked = 0;
    flags_judged = 0;
    hits_judged = 0;
    readiness_judged = 0;
    ready_only = 0;
    not_ready_limit = 1;
    refresh_grants = 0;
    refresh_peak = 0;
    timing_shortest = timing_fields(32'h6718_3434, 32'h0042_5A9A, 32'h01A0_03B0);
    timing_longest = timing_shortest;
    granted_now = 0;
    granted_rank = 0;
    full_cycles = '{0, 0};
    startup_pulses = 0;
    clear_queues();
    clear_banks();
  end

  // After reset every bank is closed with its timers run out and nothing in flight
  function automatic void clear_banks();
    deadline_t expired;
    expired.first = LONG_AGO;
    expired.last = LONG_AGO;
    for (int b = 0; b < 64; b++) begin
      open_bank[b] = 0;
      open_row[b] = '0;
      in_flight[b] = 0;
      granted_row[b] = '0;
      granted_hint[b] = 0;
      activate_deadline[b] = expired;
      precharge_deadline[b] = expired;
      column_deadline[b] = expired;
      refresh_deadline[b] = expired;
      activated_at[b] = LONG_AGO;
      touched[b] = LONG_AGO;
      refresh_from[b] = LONG_AGO;
      refresh_until[b] = LONG_AGO;
      refresh_count[b] = 0;
    end
    refresh_outstanding = '{0, 0};
    refresh_drops[0].delete();
    refresh_drops[1].delete();
    refresh_columns.delete();
    foreach (read_deadline[i])
      read_deadline[i] = expired;
    rank_written = '{LONG_AGO, LONG_AGO};
  endfunction

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Deadline of a timer that starts at DRAM clock at and runs one timing, or two in turn
  function automatic deadline_t later(deadline_t deadline, longint at, int timing, int added = -1);
    deadline_t result;
    result.first = latest(deadline.first, at + timing_shortest[timing] + (added < 0 ? 0 : timing_shortest[added]));
    result.last = latest(deadline.last, at + timing_longest[timing] + (added < 0 ? 0 : timing_longest[added]));
    return result;
  endfunction

  // 1 when the timer has run out for a grant on the pins now, 0 while it runs, else unsettled
  function automatic int run_out(deadline_t deadline);
    if ((deadline.last >>> 2) <= cycle - TIMER_HORIZON)
      return 1;
    if ((deadline.first >>> 2) > cycle + 1)
      return 0;
    return UNSETTLED;
  endfunction

  function automatic int both(int first, int second);
    if (first == 0 || second == 0)
      return 0;
    if (first == 1 && second == 1)
      return 1;
    return UNSETTLED;
  endfunction

  function automatic void close_bank(int b, longint at, int timing);
    open_bank[b] = 0;
    activate_deadline[b] = later(activate_deadline[b], at, timing);
    touched[b] = cycle;
  endfunction

  function automatic void column_done(int b);
    column_echo_t echo;
    if (in_flight[b] > 0)
      in_flight[b]--;
    touched[b] = cycle;
    note_column(b >> 5);
    echo.at = cycle;
    echo.bank = b;
    refresh_columns.push_back(echo);
  endfunction

  // Grants inside a refresh counted against the not-ready limit up to a cycle
  function automatic int unsigned refresh_counted(int rank, longint upto);
    int unsigned n;
    n = refresh_outstanding[rank];
    foreach (refresh_drops[rank][i])
      if (refresh_drops[rank][i] > upto)
        n++;
    return n;
  endfunction

  function automatic void lower_refresh_counts();
    int b;
    while (refresh_columns.size() != 0 && refresh_columns[0].at <= cycle - 3) begin
      b = refresh_columns[0].bank;
      if (refresh_count[b] > 0) begin
        refresh_count[b]--;
        refresh_outstanding[b >> 5]--;
        refresh_drops[b >> 5].push_back(refresh_columns[0].at);
      end
      void'(refresh_columns.pop_front());
    end
    for (int r = 0; r < 2; r++)
      while (refresh_drops[r].size() != 0 && refresh_drops[r][0] <= cycle - CREDIT_RETURN)
        void'(refresh_drops[r].pop_front());
  endfunction

  // A write delays reads in its own bank group by one time and in the rest of its rank by the other
  function automatic void start_write_to_read(int rank, int group, longint at);
    for (int g = 0; g < 8; g++)
      read_deadline[rank * 8 + g] = later(read_deadline[rank * 8 + g], at, g == group ? WRITE_READ_SAME : WRITE_READ_OTHER);
    rank_written[rank] = cycle;
  endfunction

  // An auto-precharge starts at the later of tRAS after the ACT and the column's own time, then tRP
  function automatic void auto_precharge(int b, longint at, int timing);
    open_bank[b] = 0;
    touched[b] = cycle;
    activate_deadline[b].first = latest(activate_deadline[b].first, latest(activated_at[b] + timing_shortest[RAS],
                                        at + timing_shortest[timing]) + timing_shortest[RP]);
    activate_deadline[b].last = latest(activate_deadline[b].last, latest(activated_at[b] + timing_longest[RAS],
                                       at + timing_longest[timing]) + timing_longest[RP]);
  endfunction

  function automatic void start_refresh(int b, longint at, int timing);
    close_bank(b, at, timing);
    refresh_deadline[b] = later(refresh_deadline[b], at, timing);
    if (refresh_until[b] <= cycle + ECHO_HORIZON)
      refresh_from[b] = cycle + ECHO_HORIZON;
    refresh_until[b] = latest(refresh_until[b], (at + timing_shortest[timing]) >>> 2);
  endfunction

  function automatic void take_echo(logic [31:0] record);
    longint at;
    int rank;
    int b;
    at = 4 * cycle + longint'(record[5:4]);
    rank = int'(record[6]);
    b = 32 * rank + 4 * int'(record[9:7]) + int'(record[11:10]);
    case (record[3:0])
      ACT: begin
        open_bank[b] = 1;
        open_row[b] = record[29:12];
        column_deadline[b] = later(column_deadline[b], at, RCD);
        precharge_deadline[b] = later(precharge_deadline[b], at, RAS);
        activated_at[b] = at;
        touched[b] = cycle;
      end
      RD: begin
        precharge_deadline[b] = later(precharge_deadline[b], at, RTP);
        column_done(b);
      end
      RDA: begin
        auto_precharge(b, at, RTP);
        column_done(b);
      end
      WR: begin
        precharge_deadline[b] = later(precharge_deadline[b], at, WRITE_PRECHARGE);
        start_write_to_read(rank, int'(record[9:7]), at);
        column_done(b);
      end
      WRA: begin
        auto_precharge(b, at, WRITE_PRECHARGE);
        start_write_to_read(rank, int'(record[9:7]), at);
        column_done(b);
      end
      PRE:
        close_bank(b, at, RP);
      PREAB:
        for (int k = 32 * rank; k < 32 * rank + 32; k++)
          close_bank(k, at, RP);
      REFAB:
        for (int k = 32 * rank; k < 32 * rank + 32; k++)
          start_refresh(k, at, RFC);
      PRESB:
        for (int k = 32 * rank + int'(record[11:10]); k < 32 * rank + 32; k += 4)
          close_bank(k, at, RP);
      REFSB:
        for (int k = 32 * rank + int'(record[11:10]); k < 32 * rank + 32; k += 4)
          start_refresh(k, at, RFCSB);
      default: ;
    endcase
  endfunction

  // The row-hit flag and readiness of a grant on the pins now, each 1, 0 or unsettled. The block
  // sees an echo some 8 cycles late and a timer that runs out up to 10 cycles late, so a bank
  // that changed within those horizons is not judged.
  function automatic void judge(logic [53:0] grant, output int row_hit, output int ready);
    int b;
    bit expected_valid;
    logic [17:0] expected_row;
    int column_allowed;
    b = int'(grant_bank(grant));
    row_hit = UNSETTLED;
    ready = UNSETTLED;
    if (touched[b] >= cycle - ECHO_HORIZON || !grant_direction(grant) && rank_written[b >> 5] >= cycle - ECHO_HORIZON)
      return;
    expected_valid = in_flight[b] > 0 ? !granted_hint[b] : open_bank[b];
    expected_row = in_flight[b] > 0 ? granted_row[b] : open_row[b];
    if (expected_valid && expected_row == grant_row(grant)) begin
      column_allowed = run_out(column_deadline[b]);
      if (!grant_direction(grant))
        column_allowed = both(column_allowed, run_out(read_deadline[b >> 2]));
      row_hit = both(column_allowed, run_out(refresh_deadline[b]));
      ready = row_hit;
    end
    else begin
      row_hit = 0;
      ready = run_out(expected_valid ? precharge_deadline[b] : activate_deadline[b]);
    end

    // A bank in tRFC or tRFCsb is not ready whatever grant is in flight
    ready = both(ready, run_out(refresh_deadline[b]));
  endfunction

  // 1 when the rank has a grant credit for a grant on the pins now
  function automatic bit has_credit(int rank);
    return rank_grants[rank] - columns_by(rank, cycle - CREDIT_RETURN) < rank_depth;
  endfunction

  // 1 when every aged head of the rank that only a force can serve is judged ready now
  function automatic bit aged_heads_ready(int rank, longint chosen);
    int row_hit;
    int ready;
    foreach (pending[i])
      if (pending[i].forced_only && is_head(i) && int'(pending[i].queue[6]) == rank
          && chosen - head_start(pending[i]) >= age_limit + AGE_MARGIN) begin
        judge(expected[pending[i].tag][53:0], row_hit, ready);
        if (ready != 1)
          return 0;
      end
    return 1;
  endfunction

  function automatic void clear_queues();
    foreach (queue_last_grant[i]) begin
      queue_last_grant[i] = -1;
      queue_full_at_grant[i] = 0;
    end
    foreach (group_last_grant[i])
      group_last_grant[i] = -100;
    foreach (bank_moves[b]) begin
      bank_moves[b].delete();
      aged_from[b].delete();
      aged_to[b].delete();
      slot_settled[b].place = LONG_AGO;
      slot_settled[b].owed = 0;
      slot_settled[b].settled = 1;
      slot_settled_upto[b] = LONG_AGO;
    end
    for (int r = 0; r < 2; r++) begin
      rank_grants[r] = 0;
      rank_columns[r] = 0;
      recent_columns[r].delete();
    end
  endfunction

  // Column commands of a rank echoed up to the given cycle
  function automatic int unsigned columns_by(int rank, longint upto);
    int unsigned n;
    n = rank_columns[rank];
    foreach (recent_columns[rank][i])
      if (recent_columns[rank][i] > upto)
        n--;
    return n;
  endfunction

  function automatic void note_column(int rank);
    rank_columns[rank]++;
    recent_columns[rank].push_back(cycle);
    while (recent_columns[rank][0] < cycle - CREDIT_RETURN)
      void'(recent_columns[rank].pop_front());
  endfunction

  // The entry-time estimate can fall a few cycles before a change on a grant, so changes are kept
  // in order, and a slot takes in its changes once they are 16 cycles old.
  function automatic void note_move(int b, longint at);
    int i;
    int slot;
    slot = slot_of(b);
    settle_slot(slot);
    i = bank_moves[b].size();
    while (i > 0 && bank_moves[b][i - 1] > at)
      i--;
    bank_moves[b].insert(i, at);
    while (bank_moves[b].size() > 0 && bank_moves[b][0] <= slot_settled_upto[slot])
      void'(bank_moves[b].pop_front());
  endfunction

  function automatic void note_aged_span(int b, longint from);
    if (from >= cycle)
      return;
    aged_from[b].push_back(from);
    aged_to[b].push_back(cycle);
    while (aged_to[b].size() > 0 && aged_to[b][0] < cycle - ORDER_HISTORY) begin
      void'(aged_from[b].pop_front());
      void'(aged_to[b].pop_front());
    end
  endfunction

  // 1 when bank b held an aged head through the margin around cycle t, 0 when through none of it,
  // else unsettled
  function automatic int aged_at(int b, longint t);
    longint low;
    longint high;
    bit covered;
    bit touched;
    bit seen [2];
    low = t - AGE_ORDER_MARGIN;
    high = t + AGE_ORDER_MARGIN;
    covered = 0;
    touched = 0;
    foreach (aged_from[b][i]) begin
      covered |= aged_from[b][i] <= low && aged_to[b][i] > high;
      touched |= aged_from[b][i] <= high && aged_to[b][i] > low;
    end
    seen = '{0, 0};
    foreach (pending[i])
      if (int'(pending[i].queue >> 1) == b && !seen[pending[i].queue[0]]) begin
        seen[pending[i].queue[0]] = 1;
        if (pending[i].departed) begin
          covered |= head_start(pending[i]) + age_limit <= low;
          touched |= head_start(pending[i]) + age_limit <= high;
        end
      end
    return covered ? 1 : touched ? UNSETTLED : 0;
  endfunction

  // Age slots: one per bank at AGE_WIDTH 64, one per bank pair at 32
  function automatic int slot_of(int b);
    return age_width == 32 ? b / 2 : b;
  endfunction

  // Applies a slot's changes after one cycle and up to another. At 64 every change moves the slot
  // to the back. At 32 a change of one bank leaves the pair in place while the other bank has an
  // aged head that is owed its turn: the upper bank after a change of the lower, the lower after
  // a change of the upper unless the upper is already owed. A change whose outcome rests on an
  // aging closer than the margin leaves the state unsettled until the next move that is certain.
  function automatic void apply_changes(int slot, longint after, longint upto, inout slot_state_t state);
    int banks;
    int lower;
    int index [2];
    longint next [2];
    longint at;
    bit changed [2];
    int partner_aged;
    banks = age_width == 32 ? 2 : 1;
    lower = slot * banks;
    for (int k = 0; k < banks; k++) begin
      index[k] = 0;
      while (index[k] < bank_moves[lower + k].size() && bank_moves[lower + k][index[k]] <= after)
        index[k]++;
    end
    forever begin
      next = '{upto + 1, upto + 1};
      for (int k = 0; k < banks; k++)
        if (index[k] < bank_moves[lower + k].size())
          next[k] = bank_moves[lower + k][index[k]];
      at = next[0] < next[1] ? next[0] : next[1];
      if (at > upto)
        break;
      for (int k = 0; k < 2; k++) begin
        changed[k] = next[k] == at;
        if (changed[k])
          index[k]++;
      end
      if (banks == 1 || changed[0] && changed[1])
        partner_aged = 0;
      else if (changed[1] && state.settled && state.owed)
        partner_aged = 0;
      else
        partner_aged = aged_at(changed[0] ? lower + 1 : lower, at);
      if (partner_aged == 0) begin
        state.place = at;
        state.owed = 0;
        state.settled = 1;
      end
      else if (partner_aged == UNSETTLED)
        state.settled = 0;
      else if (changed[0])
        state.owed = 1;
    end
  endfunction

  function automatic void settle_slot(int slot);
    if (cycle - ORDER_SETTLE > slot_settled_upto[slot]) begin
      apply_changes(slot, slot_settled_upto[slot], cycle - ORDER_SETTLE, slot_settled[slot]);
      slot_settled_upto[slot] = cycle - ORDER_SETTLE;
    end
  endfunction

  // Place of a slot in the order up to a cycle no more than 16 cycles back
  function automatic slot_state_t slot_state(int slot, longint upto);
    slot_state_t state;
    settle_slot(slot);
    state = slot_settled[slot];
    apply_changes(slot, slot_settled_upto[slot], upto, state);
    return state;
  endfunction

  function automatic bit is_head(int index);
    if (!pending[index].departed)
      return 0;
    for (int i = 0; i < index; i++)
      if (pending[i].queue == pending[index].queue)
        return 0;
    return 1;
  endfunction

  function automatic bit holds_entry(int b, int except);
    foreach (pending[i])
      if (i != except && pending[i].departed && int'(pending[i].queue >> 1) == b)
        return 1;
    return 0;
  endfunction

  // The cycle in which an entry became its queue's head, as far as the pins show
  function automatic longint head_start(pending_t entry);
    return latest(entry.entered_at, queue_last_grant[entry.queue]);
  endfunction

  function automatic bit oldest_of_bank(int index);
    for (int i = 0; i < index; i++)
      if (pending[i].queue >> 1 == pending[index].queue >> 1)
        return 0;
    return 1;
  endfunction

  // Order of forcing: the slot first in the order goes first, and within a pair the lower bank
  // unless the upper one is owed. Only heads that no one but a force can serve are compared. The
  // block chose the forced head at most 12 cycles before its grant, so a head that had passed the
  // single-head bound by then was aged, and the forced slot counts up to then. Changes closer than
  // 4 cycles may go either way. Each rank has its own force, and the later one in the order may
  // go first while the rank of the earlier one has no credit, or while that forced head is not
  // ready at its rank's not-ready limit. A pair of ranks is compared only when the earlier rank
  // has a credit and every aged head of it is judged ready.
  function automatic void check_force_order(int found);
    int b;
    int other;
    longint chosen;
    slot_state_t forced_slot;
    slot_state_t other_slot;
    string ranks;
    b = int'(pending[found].queue >> 1);
    if (age_width != 32 && age_width != 64) begin
      report($sformatf("force order not checked: AGE_WIDTH %0d is not 32 or 64", age_width));
      return;
    end
    chosen = cycle - FORCED_GRANT_CYCLES;
    forced_slot = slot_state(slot_of(b), chosen);
    foreach (pending[i]) begin
      if (i == found || !pending[i].forced_only || !is_head(i)
          || chosen - head_start(pending[i]) < age_limit + AGE_MARGIN)
        continue;
      other = int'(pending[i].queue >> 1);
      if (slot_of(other) == slot_of(b)) begin
        if (!forced_slot.settled)
          continue;
        order_checks++;
        if (other < b && !forced_slot.owed)
          report($sformatf("tag %h of bank %0d forced before the aged tag %h of bank %0d, the lower bank of its pair, with the upper bank not owed",
                           pending[found].tag, b, pending[i].tag, other));
        if (other > b && forced_slot.owed)
          report($sformatf("tag %h of bank %0d forced before the aged tag %h of bank %0d, the upper bank of its pair, which was owed its turn",
                           pending[found].tag, b, pending[i].tag, other));
        continue;
      end
      other_slot = slot_state(slot_of(other), cycle);
      if (!forced_slot.settled || !other_slot.settled)
        continue;
      if (other >> 5 != b >> 5 && (!has_credit(other >> 5) || !aged_heads_ready(other >> 5, chosen)))
        continue;
      order_checks++;
      ranks = other >> 5 == b >> 5 ? "" : ", and its rank had a credit";
      if (other_slot.place + AGE_ORDER_MARGIN <= forced_slot.place)
        report($sformatf("tag %h of bank %0d forced before the aged tag %h of bank %0d, whose slot is %0d cycles ahead in the order%s",
                         pending[found].tag, b, pending[i].tag, other, forced_slot.place - other_slot.place, ranks));
    end
  endfunction

  // A grant inside a refresh is not ready, so it needs its rank's count below the not-ready limit
  function automatic void check_refresh_grant(logic [53:0] grant);
    int b;
    int rank;
    int unsigned counted;
    b = int'(grant_bank(grant));
    rank = b >> 5;
    if (cycle < refresh_from[b] || cycle >= refresh_until[b])
      return;
    counted = refresh_counted(rank, cycle - CREDIT_RETURN);
    refresh_grants++;
    if (counted >= not_ready_limit)
      report($sformatf("tag %h granted to bank %0d %0d cycles before its refresh ends, not ready, with a count of %0d for rank %0d from grants inside a refresh and a not-ready limit of %0d",
                       grant_tag(grant), b, refresh_until[b] - cycle, counted, rank, not_ready_limit));
    if (counted + 1 > refresh_peak)
      refresh_peak = counted + 1;
    refresh_count[b]++;
    refresh_outstanding[rank]++;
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
    int forced_before;
    int group;
    int row_hit;
    int ready;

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

    // Row-hit flag and readiness from the bank state
    judge(grant, row_hit, ready);
    if (row_hit != UNSETTLED) begin
      flags_judged++;
      if (row_hit == 1)
        hits_judged++;
      if (grant[52] != row_hit[0])
        report($sformatf("tag %h granted with row hit %0d, the bank state gives %0d", tag, grant[52], row_hit));
    end
    if (ready_only && ready != UNSETTLED) begin
      readiness_judged++;
      if (ready == 0)
        report($sformatf("tag %h granted before its bank was ready, with a not-ready limit of 0", tag));
    end
    check_refresh_grant(grant);
    in_flight[grant_bank(grant)]++;
    granted_row[grant_bank(grant)] = grant_row(grant);
    granted_hint[grant_bank(grant)] = grant_hint(grant);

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

    // Grant credits: grants before this one less the columns echoed up to six cycles ago
    if (rank_grants[grant[51]] - columns_by(int'(grant[51]), cycle - CREDIT_RETURN) >= rank_depth)
      report($sformatf("tag %h granted with %0d grants of rank %0d before it and %0d columns echoed %0d or more cycles ago, rank depth %0d",
                       tag, rank_grants[grant[51]], grant[51], columns_by(int'(grant[51]), cycle - CREDIT_RETURN),
                       CREDIT_RETURN, rank_depth));
    rank_grants[grant[51]]++;

    // Age, from the cycle the entry became its queue's head, plus cycles with its rank out of
    // credits. Each forced grant before it adds 12 cycles, up to the 63 that the order allows
    // when the age limit is at least 12.
    if (expectation[55]) begin
      head_since = entry.entered_at;
      full_since = entry.full_at_entry;
      if (queue_last_grant[entry.queue] > head_since) begin
        head_since = queue_last_grant[entry.queue];
        full_since = queue_full_at_grant[entry.queue];
      end
      forced_before = 0;
      foreach (aged_grants[i])
        if (aged_grants[i] > head_since)
          forced_before++;
      if (age_limit >= FORCED_GRANT_CYCLES && forced_before > FORCED_GRANTS_AHEAD)
        forced_before = FORCED_GRANTS_AHEAD;
      allowance = int'(age_limit) + AGE_MARGIN + FORCED_GRANT_CYCLES * forced_before
                  + int'(full_cycles[entry.queue[6]] - full_since);
      wait_cycles = int'(cycle - head_since);
      age_checks++;
      if (entry.forced_only) begin
        if (wait_cycles < int'(age_limit))
          report($sformatf("tag %h granted %0d cycles after it became a head, before its age limit %0d, although only a force can serve it",
                           tag, wait_cycles, age_limit));
        check_force_order(found);
      end
      if (wait_cycles > worst_age_wait)
        worst_age_wait = wait_cycles;
      if (wait_cycles > allowance)
        report($sformatf("tag %h waited %0d cycles as a head, allowed %0d with age limit %0d", tag,
                         wait_cycles, allowance, age_limit));
      aged_grants.push_back(cycle);
    end

    // A bank whose oldest entry leaves with others behind it changes its oldest entry
    note_aged_span(int'(entry.queue >> 1), head_start(entry) + age_limit);
    if (oldest_of_bank(found) && holds_entry(int'(entry.queue >> 1), found))
      note_move(int'(entry.queue >> 1), cycle);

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
      if (pending[i].tag == tag) begin
        if (cycle - 2 > pending[i].entered_at) begin
          pending[i].entered_at = cycle - 2;
          pending[i].full_at_entry = full_cycles[pending[i].queue[6]];
        end
        if (!holds_entry(int'(pending[i].queue >> 1), i))
          note_move(int'(pending[i].queue >> 1), pending[i].entered_at);
        pending[i].departed = 1;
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
    entry.forced_only = expectation[56];
    entry.departed = 0;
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
      clear_banks();
    end
    else begin
      if (credit_return)
        note_departure();
      if (accepting || credit_return)
        take_echo(echo_data);
      lower_refresh_counts();
      if (desc_valid && (accepting || credit_return))
        take_descriptor(desc_data);
      if (credit_return)
        accepting <= 1;
    end
  end

endmodule
