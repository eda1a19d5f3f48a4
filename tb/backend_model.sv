`timescale 1ns / 1ps

// Controller back end: grant buffer, DDR5 bank timing and the command echo
module backend_model
  import snipefish_bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit_return,
  input  logic        grant_valid,
  input  logic [53:0] grant_data,
  output logic [31:0] echo_data
);

  // DDR5-6400B in DRAM clocks of 0.3125 ns
  localparam longint T_RCD = 52;
  localparam longint T_RP = 52;
  localparam longint T_RAS = 103;
  localparam longint T_RTP = 24;
  localparam longint T_WR = 96;
  localparam longint CL = 52;
  localparam longint CWL = 50;
  localparam longint BURST = 8;
  localparam longint T_WTR_S = 8;
  localparam longint T_WTR_L = 32;
  localparam longint T_CCD_S = 8;
  localparam longint T_CCD_L = 16;
  localparam longint T_RRD_S = 8;
  localparam longint T_RRD_L = 16;
  localparam longint T_FAW = 32;
  localparam longint T_RFC = 944;
  localparam longint T_RFCSB = 416;

  localparam longint WRITE_TO_PRECHARGE = CWL + BURST + T_WR;
  localparam longint WRITE_TO_READ_L = CWL + BURST + T_WTR_L;
  localparam longint WRITE_TO_READ_S = CWL + BURST + T_WTR_S;
  // Data bus turnaround from a read to a write
  localparam longint READ_TO_WRITE = CL + BURST + 2 - CWL;
  localparam longint LONG_AGO = -100000;

  typedef struct {
    logic [15:0] tag;
    logic        direction;
    logic [5:0]  bank;
    logic [17:0] row;
    logic        hint;
    bit          row_miss;
    longint      granted_at;
  } held_grant_t;

  typedef struct {
    maintenance_kind_t kind;
    logic         rank;
    logic [1:0]   bank;
  } maintenance_t;

  // A command that the bench asks for in a given cycle at the pins
  typedef struct {
    longint      at;
    logic [3:0]  code;
    logic [1:0]  phase;
    logic [5:0]  bank;
    logic [17:0] row;
  } scripted_t;

  // Test controls
  int unsigned rank_depth;
  bit          hold_commands;
  int unsigned release_columns [2];
  bit          reset_probe;
  bit          idle_noise;
  int unsigned echo_delay;
  bit          newest_first;
  bit          in_order;
  int unsigned maintenance_phase;
  bit          measure_misses;
  logic [15:0] measure_first_tag;
  logic [15:0] measure_last_tag;

  // Results read by the tests
  int unsigned errors;
  bit          accepting;
  bit          reset_duties_done;
  logic [1:0]  rank_idle;
  logic [1:0]  rank_full;
  int unsigned columns_by_rank [2];
  int unsigned maintenance_issued [4];
  longint      maintenance_clock [4];
  longint      measured_columns [$];
  longint      slowest_measured_column;
  int unsigned late_measured_columns;
  longint      column_echoed [logic [15:0]];
  longint      cycle;

  held_grant_t  held [$];
  maintenance_t maintenance [$];
  scripted_t    scripted [$];

  // DRAM state
  bit          open_bank [64];
  logic [17:0] open_row [64];
  longint      activated_at [64];
  longint      column_ok [64];
  longint      precharge_ok [64];
  longint      activate_ok [64];
  longint      recent_activates [2][4];
  int          oldest_activate [2];
  longint      last_activate [2];
  longint      last_activate_group [2][8];
  longint      last_column;
  longint      last_column_group [2][8];
  longint      last_write [2];
  longint      last_write_group [2][8];
  longint      last_read;
  longint      last_column_cycle;
  bit          precharged_since_reset [2];
  bit          precharges_issued;
  logic [63:0] noise;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR backend at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic longint latest(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic int held_count();
    return held.size();
  endfunction

  function automatic int held_in_rank(int rank);
    int n;
    n = 0;
    foreach (held[i])
      if (int'(held[i].bank[5]) == rank)
        n++;
    return n;
  endfunction

  function automatic bit idle();
    return held.size() == 0 && maintenance.size() == 0 && scripted.size() == 0;
  endfunction

  function automatic void request(maintenance_kind_t kind, logic rank, logic [1:0] bank);
    maintenance_t item;
    item.kind = kind;
    item.rank = rank;
    item.bank = bank;
    maintenance.push_back(item);
  endfunction

  // The command goes out in that cycle ahead of all others and whatever the model's own timing
  // says. A column command serves the oldest held grant of its bank and direction, which it
  // takes even while commands are held.
  function automatic void issue_at(longint at, logic [3:0] code, logic [1:0] phase, int b, logic [17:0] row = '0);
    scripted_t item;
    int i;
    item.at = at;
    item.code = code;
    item.phase = phase;
    item.bank = 6'(b);
    item.row = row;
    i = scripted.size();
    while (i > 0 && scripted[i - 1].at > at)
      i--;
    scripted.insert(i, item);
  endfunction

  // Mean cycles between measured columns, leaving out the ramp at each end
  function automatic real column_interval(int skip);
    int n;
    n = measured_columns.size();
    if (n < 2 * skip + 2)
      return -1.0;
    return real'(measured_columns[n - 1 - skip] - measured_columns[skip]) / real'(n - 1 - 2 * skip) / 4.0;
  endfunction

  function automatic void clear_dram();
    for (int b = 0; b < 64; b++) begin
      open_bank[b] = 0;
      open_row[b] = '0;
      activated_at[b] = LONG_AGO;
      column_ok[b] = LONG_AGO;
      precharge_ok[b] = LONG_AGO;
      activate_ok[b] = LONG_AGO;
    end
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < 4; i++)
        recent_activates[r][i] = LONG_AGO;
      for (int g = 0; g < 8; g++) begin
        last_activate_group[r][g] = LONG_AGO;
        last_column_group[r][g] = LONG_AGO;
        last_write_group[r][g] = LONG_AGO;
      end
      oldest_activate[r] = 0;
      last_activate[r] = LONG_AGO;
      last_write[r] = LONG_AGO;
    end
    last_column = LONG_AGO;
    last_read = LONG_AGO;
  endfunction

  initial begin
    rank_depth = RANK_DEPTH_MAX;
    hold_commands = 0;
    release_columns = '{0, 0};
    reset_probe = 0;
    idle_noise = 0;
    echo_delay = 0;
    newest_first = 0;
    in_order = 0;
    maintenance_phase = 0;
    measure_misses = 0;
    measure_first_tag = 16'hFFFF;
    measure_last_tag = 16'h0000;
    errors = 0;
    accepting = 0;
    reset_duties_done = 0;
    rank_idle = 2'b11;
    rank_full = 2'b00;
    columns_by_rank = '{0, 0};
    maintenance_issued = '{0, 0, 0, 0};
    maintenance_clock = '{0, 0, 0, 0};
    slowest_measured_column = 0;
    late_measured_columns = 0;
    last_column_cycle = LONG_AGO;
    cycle = 0;
    noise = 64'h9E3779B97F4A7C15;
    precharged_since_reset = '{0, 0};
    precharges_issued = 0;
    echo_data = '0;
    clear_dram();
  end

  // A REFab that the bench echoed in place of the back end
  function automatic void note_refresh(logic rank, longint t);
    for (int b = 32 * rank; b < 32 * rank + 32; b++) begin
      open_bank[b] = 0;
      activate_ok[b] = latest(activate_ok[b], t + T_RFC);
    end
  endfunction

  // Earliest legal times
  function automatic longint activate_time(int b);
    int r;
    int g;
    longint t;
    r = b >> 5;
    g = (b >> 2) & 7;
    t = activate_ok[b];
    t = latest(t, last_activate[r] + T_RRD_S);
    t = latest(t, last_activate_group[r][g] + T_RRD_L);
    t = latest(t, recent_activates[r][oldest_activate[r]] + T_FAW);
    return t;
  endfunction

  function automatic longint column_time(int b, logic direction);
    int r;
    int g;
    longint t;
    r = b >> 5;
    g = (b >> 2) & 7;
    t = column_ok[b];
    t = latest(t, last_column + T_CCD_S);
    t = latest(t, last_column_group[r][g] + T_CCD_L);
    if (direction == 1'b0) begin
      t = latest(t, last_write_group[r][g] + WRITE_TO_READ_L);
      t = latest(t, last_write[r] + WRITE_TO_READ_S);
    end
    else
      t = latest(t, last_read + READ_TO_WRITE);
    return t;
  endfunction

  function automatic bit in_scope(int b, maintenance_t item);
    if ((b >> 5) != int'(item.rank))
      return 0;
    if (item.kind == PRECHARGE_SAME_BANK || item.kind == REFRESH_SAME_BANK)
      return (b & 3) == int'(item.bank);
    return 1;
  endfunction

  function automatic longint precharge_time(maintenance_t item, output bit any_open);
    longint t;
    t = LONG_AGO;
    any_open = 0;
    for (int b = 0; b < 64; b++)
      if (in_scope(b, item) && open_bank[b]) begin
        any_open = 1;
        t = latest(t, precharge_ok[b]);
      end
    return t;
  endfunction

  function automatic longint refresh_time(maintenance_t item);
    longint t;
    t = LONG_AGO;
    for (int b = 0; b < 64; b++)
      if (in_scope(b, item))
        t = latest(t, activate_ok[b]);
    return t;
  endfunction

  // Command effects
  function automatic void precharge(int b, longint t);
    if (open_bank[b]) begin
      open_bank[b] = 0;
      activate_ok[b] = latest(activate_ok[b], t + T_RP);
    end
  endfunction

  function automatic void activate(int b, logic [17:0] row, longint t);
    int r;
    int g;
    r = b >> 5;
    g = (b >> 2) & 7;
    open_bank[b] = 1;
    open_row[b] = row;
    activated_at[b] = t;
    column_ok[b] = t + T_RCD;
    precharge_ok[b] = t + T_RAS;
    recent_activates[r][oldest_activate[r]] = t;
    oldest_activate[r] = (oldest_activate[r] + 1) % 4;
    last_activate[r] = t;
    last_activate_group[r][g] = t;
  endfunction

  function automatic void column(int b, logic direction, logic auto_precharge, longint t);
    int r;
    int g;
    longint close_at;
    r = b >> 5;
    g = (b >> 2) & 7;
    last_column = t;
    last_column_group[r][g] = t;
    if (direction) begin
      last_write[r] = t;
      last_write_group[r][g] = t;
      precharge_ok[b] = latest(precharge_ok[b], t + WRITE_TO_PRECHARGE);
    end
    else begin
      last_read = t;
      precharge_ok[b] = latest(precharge_ok[b], t + T_RTP);
    end
    if (auto_precharge) begin
      close_at = latest(precharge_ok[b], activated_at[b] + T_RAS);
      open_bank[b] = 0;
      activate_ok[b] = latest(activate_ok[b], close_at + T_RP);
    end
    columns_by_rank[r]++;
  endfunction

  function automatic logic [31:0] echo(logic [3:0] code, longint t, int b, logic [17:0] row);
    return echo_record(code, 2'(t - 4 * cycle), b[5], b[4:2], b[1:0], row);
  endfunction

  function automatic logic [63:0] maintenance_scope();
    logic [63:0] blocked;
    blocked = '0;
    if (maintenance.size() != 0)
      for (int b = 0; b < 64; b++)
        blocked[b] = in_scope(b, maintenance[0]);
    return blocked;
  endfunction

  // Precharge and refresh requests come first, and hold back the grants of the banks they cover.
  // They go out no earlier than the DRAM clock of their cycle that the bench asks for, and the
  // DRAM clock of each kind's last one is kept as the echo at the pins shows it.
  function automatic bit try_maintenance(output logic [31:0] record, output logic [63:0] blocked);
    maintenance_t item;
    bit any_open;
    longint t;
    longint window_end;
    int rank_base;
    blocked = '0;
    record = '0;
    if (maintenance.size() == 0)
      return 0;
    item = maintenance[0];
    for (int b = 0; b < 64; b++)
      blocked[b] = in_scope(b, item);
    window_end = 4 * cycle + 3;
    rank_base = {item.rank, 5'b00000};
    t = precharge_time(item, any_open);
    if (item.kind == PRECHARGE_ALL || item.kind == PRECHARGE_SAME_BANK || any_open) begin
      t = latest(t, 4 * cycle + maintenance_phase);
      if (t > window_end)
        return 0;
      for (int b = 0; b < 64; b++)
        if (in_scope(b, item))
          precharge(b, t);
      if (item.kind == PRECHARGE_ALL || item.kind == REFRESH_ALL) begin
        record = echo(PREAB, t, rank_base, noise[17:0]);
        precharged_since_reset[item.rank] = 1;
      end
      else
        record = echo(PRESB, t, rank_base + item.bank, noise[17:0]);
      if (item.kind == PRECHARGE_ALL || item.kind == PRECHARGE_SAME_BANK) begin
        maintenance_issued[item.kind]++;
        maintenance_clock[item.kind] = t + 4;
        void'(maintenance.pop_front());
      end
      return 1;
    end
    t = latest(refresh_time(item), 4 * cycle + maintenance_phase);
    if (t > window_end)
      return 0;
    for (int b = 0; b < 64; b++)
      if (in_scope(b, item))
        activate_ok[b] = t + (item.kind == REFRESH_ALL ? T_RFC : T_RFCSB);
    if (item.kind == REFRESH_ALL)
      record = echo(REFAB, t, rank_base, noise[17:0]);
    else
      record = echo(REFSB, t, rank_base + item.bank, noise[17:0]);
    maintenance_issued[item.kind]++;
    maintenance_clock[item.kind] = t + 4;
    void'(maintenance.pop_front());
    return 1;
  endfunction

  // Oldest grant of each bank (newest when asked), columns before row commands. While commands
  // are held, a rank with columns released still issues until that many columns have gone out. A
  // column waits for the echo delay asked for, counted from its grant. In order, only the oldest
  // grant of all is served, as a back end without reordering would.
  function automatic bit try_grant(logic [63:0] blocked, output logic [31:0] record, input bit columns_only = 0);
    bit seen [64];
    int index;
    longint timing_allows;
    int chosen;
    bit chosen_column;
    longint chosen_time;
    longint window_end;
    longint t;
    int b;
    bit is_column;
    record = '0;
    window_end = 4 * cycle + 3;
    chosen = -1;
    chosen_column = 0;
    chosen_time = 0;
    foreach (seen[i])
      seen[i] = 0;
    for (int n = 0; n < (in_order && held.size() > 0 ? 1 : held.size()); n++) begin
      index = newest_first ? held.size() - 1 - n : n;
      b = held[index].bank;
      if (seen[b])
        continue;
      seen[b] = 1;
      if (blocked[b] || hold_commands && release_columns[b >> 5] == 0)
        continue;
      is_column = open_bank[b] && open_row[b] == held[index].row;
      if (columns_only && !is_column)
        continue;
      if (is_column) begin
        t = column_time(b, held[index].direction);
        if (cycle + 1 - held[index].granted_at < longint'(echo_delay))
          continue;
      end
      else if (open_bank[b])
        t = precharge_ok[b];
      else
        t = activate_time(b);
      if (t > window_end)
        continue;
      if (chosen < 0 || (is_column && !chosen_column)) begin
        chosen = index;
        chosen_column = is_column;
        chosen_time = latest(t, 4 * cycle);
        timing_allows = t;
      end
    end
    if (chosen < 0)
      return 0;
    b = held[chosen].bank;
    if (chosen_column) begin
      column(b, held[chosen].direction, held[chosen].hint, chosen_time);
      record = echo(held[chosen].direction ? (held[chosen].hint ? WRA : WR) : (held[chosen].hint ? RDA : RD),
                    chosen_time, b, noise[17:0]);
      if (hold_commands)
        release_columns[b >> 5]--;

      // Measured columns. A row hit counts as late past the echo delay that the column rate
      // assumes: 4 cycles, or 2 after the previous column, or the first cycle its timing allows.
      if (measure_misses && held[chosen].row_miss && held[chosen].tag >= measure_first_tag
          && held[chosen].tag <= measure_last_tag)
        measured_columns.push_back(chosen_time);
      if (!held[chosen].row_miss && held[chosen].tag >= measure_first_tag && held[chosen].tag <= measure_last_tag) begin
        measured_columns.push_back(chosen_time);
        slowest_measured_column = latest(slowest_measured_column, cycle + 1 - held[chosen].granted_at);
        if (cycle + 1 > latest(latest(held[chosen].granted_at + 4, last_column_cycle + 2), timing_allows / 4 + 1))
          late_measured_columns++;
      end
      column_echoed[held[chosen].tag] = cycle + 1;
      last_column_cycle = cycle + 1;
      held.delete(chosen);
    end
    else if (open_bank[b]) begin
      precharge(b, chosen_time);
      record = echo(PRE, chosen_time, b, noise[17:0]);
      held[chosen].row_miss = 1;
    end
    else begin
      activate(b, held[chosen].row, chosen_time);
      record = echo(ACT, chosen_time, b, held[chosen].row);
      held[chosen].row_miss = 1;
    end
    return 1;
  endfunction

  function automatic logic [31:0] play_scripted();
    scripted_t item;
    longint t;
    int b;
    int found;
    logic direction;
    item = scripted.pop_front();
    t = 4 * cycle + longint'(item.phase);
    b = item.bank;
    case (item.code)
      ACT:
        activate(b, item.row, t);
      RD, RDA, WR, WRA: begin
        direction = item.code == WR || item.code == WRA;
        found = -1;
        foreach (held[i])
          if (found < 0 && int'(held[i].bank) == b && held[i].direction == direction)
            found = i;
        if (found < 0)
          report($sformatf("column command %0d asked for at bank %0d, which has no held grant of its direction",
                           item.code, b));
        else begin
          column(b, direction, item.code == RDA || item.code == WRA, t);
          column_echoed[held[found].tag] = cycle + 1;
          last_column_cycle = cycle + 1;
          held.delete(found);
        end
      end
      PRE:
        precharge(b, t);
      PREAB, PRESB:
        for (int k = 32 * (b >> 5); k < 32 * (b >> 5) + 32; k++)
          if (item.code == PREAB || (k & 3) == (b & 3))
            precharge(k, t);
      REFAB, REFSB:
        for (int k = 32 * (b >> 5); k < 32 * (b >> 5) + 32; k++)
          if (item.code == REFAB || (k & 3) == (b & 3)) begin
            open_bank[k] = 0;
            activate_ok[k] = latest(activate_ok[k], t + (item.code == REFAB ? T_RFC : T_RFCSB));
          end
      default: ;
    endcase
    return echo(item.code, t, b, item.row);
  endfunction

  function automatic logic [31:0] idle_record();
    if (!idle_noise)
      return '0;
    if (noise[3:0] < 4'd11)
      return {2'b00, noise[29:4], NOP};
    return {2'b00, noise[29:0]};
  endfunction

  // Each cycle: take the grant, then issue at most one command
  always @(posedge clk) begin
    logic [31:0] record;
    logic [63:0] blocked;
    held_grant_t item;
    cycle <= cycle + 1;
    noise = next_random(noise);
    if (!rst_n) begin
      held.delete();
      maintenance.delete();
      scripted.delete();
      column_echoed.delete();
      accepting = 0;
      reset_duties_done <= 0;
      precharges_issued <= 0;
      precharged_since_reset = '{0, 0};
      if (reset_probe)
        echo_data <= {2'b00, noise[29:4], 4'(1 + noise[40:37] % 10)};
      else
        echo_data <= '0;
    end
    else if (!accepting && !credit_return) begin
      if (reset_probe)
        echo_data <= echo_record(PREAB, 2'd0, 1'b0, noise[20:18], noise[22:21], noise[17:0]);
      else
        echo_data <= '0;
    end
    else begin
      if (!accepting) begin
        accepting = 1;
        request(PRECHARGE_ALL, 1'b0, 2'd0);
        request(PRECHARGE_ALL, 1'b1, 2'd0);
      end

      if (grant_valid) begin
        if (held_in_rank(grant_bank(grant_data) >> 5) >= int'(rank_depth))
          report($sformatf("grant of tag %h with %0d grants of its rank outstanding, rank depth %0d",
                           grant_tag(grant_data), held_in_rank(grant_bank(grant_data) >> 5), rank_depth));
        if (held.size() >= GRANT_BUFFER)
          report($sformatf("grant of tag %h beyond the grant buffer", grant_tag(grant_data)));
        item.tag = grant_tag(grant_data);
        item.direction = grant_direction(grant_data);
        item.bank = grant_bank(grant_data);
        item.row = grant_row(grant_data);
        item.hint = grant_hint(grant_data);
        item.row_miss = 0;
        item.granted_at = cycle;
        held.push_back(item);
      end

      // Commands asked for by the bench first
      while (scripted.size() != 0 && scripted[0].at <= cycle) begin
        report($sformatf("command asked for in cycle %0d came too late", scripted[0].at));
        void'(scripted.pop_front());
      end
      if (scripted.size() != 0 && scripted[0].at == cycle + 1)
        echo_data <= play_scripted();

      // With an echo delay asked for, due columns go before precharges, refreshes and activates
      else if (echo_delay != 0 && try_grant(maintenance_scope(), record, 1'b1))
        echo_data <= record;
      else if (try_maintenance(record, blocked))
        echo_data <= record;
      else if (try_grant(blocked, record))
        echo_data <= record;
      else
        echo_data <= idle_record();
      precharges_issued <= precharged_since_reset[0] && precharged_since_reset[1];
      reset_duties_done <= precharges_issued;
    end
    for (int r = 0; r < 2; r++) begin
      rank_idle[r] <= held_in_rank(r) == 0;
      rank_full[r] <= held_in_rank(r) >= int'(rank_depth);
    end
  end

endmodule
