`timescale 1ns / 1ps

// Field layouts, hash and case records shared by the bench modules
package snipefish_bench_pkg;

  // Echo command codes
  localparam logic [3:0] NOP = 4'd0;
  localparam logic [3:0] ACT = 4'd1;
  localparam logic [3:0] RD = 4'd2;
  localparam logic [3:0] RDA = 4'd3;
  localparam logic [3:0] WR = 4'd4;
  localparam logic [3:0] WRA = 4'd5;
  localparam logic [3:0] PRE = 4'd6;
  localparam logic [3:0] PREAB = 4'd7;
  localparam logic [3:0] PRESB = 4'd8;
  localparam logic [3:0] REFAB = 4'd9;
  localparam logic [3:0] REFSB = 4'd10;

  // Register addresses
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] TIMING0 = 8'h04;
  localparam logic [7:0] TIMING1 = 8'h05;
  localparam logic [7:0] TIMING2 = 8'h06;
  localparam logic [7:0] WINDOW = 8'h08;
  localparam logic [7:0] TURNAROUND = 8'h09;
  localparam logic [7:0] AGE = 8'h0A;
  localparam logic [7:0] CREDIT = 8'h0B;
  localparam logic [7:0] HASH0 = 8'h10;

  // Bank timings in the order of the TIMING0 to TIMING2 fields
  localparam int RCD = 0;
  localparam int RP = 1;
  localparam int RTP = 2;
  localparam int RAS = 3;
  localparam int WRITE_PRECHARGE = 4;
  localparam int WRITE_READ_SAME = 5;
  localparam int WRITE_READ_OTHER = 6;
  localparam int RFC = 7;
  localparam int RFCSB = 8;
  localparam int TIMINGS = 9;

  typedef int unsigned timings_t [TIMINGS];

  function automatic timings_t timing_fields(logic [31:0] timing0, logic [31:0] timing1, logic [31:0] timing2);
    timings_t fields;
    fields[RCD] = timing0[7:0];
    fields[RP] = timing0[15:8];
    fields[RTP] = timing0[23:16];
    fields[RAS] = timing0[31:24];
    fields[WRITE_PRECHARGE] = timing1[7:0];
    fields[WRITE_READ_SAME] = timing1[15:8];
    fields[WRITE_READ_OTHER] = timing1[23:16];
    fields[RFC] = timing2[9:0];
    fields[RFCSB] = timing2[25:16];
    return fields;
  endfunction

  localparam logic [31:0] STATUS_HASH_REFUSED = 32'h1;
  localparam logic [31:0] STATUS_QUEUES_EMPTY = 32'h2;
  localparam logic [31:0] STATUS_INTAKE_STOPPED = 32'h4;
  localparam logic [31:0] STATUS_CREDIT_REFUSED = 32'h8;

  // Precharge and refresh commands that the back end issues on request
  typedef enum int {PRECHARGE_ALL, PRECHARGE_SAME_BANK, REFRESH_ALL, REFRESH_SAME_BANK} maintenance_kind_t;

  localparam int INTAKE_DEPTH = 8;
  localparam int RANK_DEPTH_MAX = 6;
  localparam int GRANT_BUFFER = 12;
  localparam int QUEUE_DEPTH = 4;

  // Case file records (tests/cases/*.hex), written by model/make_cases.py. A register write carries
  // address [7:0], data [39:8] and whether the write is taken [40], a register map entry address
  // [7:0], reset value [39:8], writable bits [71:40] and write-one-to-clear bits [103:72]. A
  // descriptor that only a force can serve has bit 128 set.
  localparam int RECORD_BITS = 136;
  localparam logic [3:0] RECORD_END = 4'd0;
  localparam logic [3:0] RECORD_DESCRIPTOR = 4'd1;
  localparam logic [3:0] RECORD_REGISTER_WRITE = 4'd2;
  localparam logic [3:0] RECORD_REGISTER = 4'd3;

  typedef logic [RECORD_BITS-1:0] record_t;

  function automatic logic [3:0] record_kind(record_t record);
    return record[135:132];
  endfunction

  function automatic logic [7:0] record_stream(record_t record);
    return record[127:120];
  endfunction

  function automatic logic [7:0] record_gap(record_t record);
    return record[119:112];
  endfunction

  // Expected grant per tag: {forced only, age checked, row hit checked, grant}
  typedef logic [56:0] expectation_t;

  function automatic expectation_t record_expectation(record_t record);
    return {record[128], record[111], record[110], record[109:56]};
  endfunction

  // Descriptor fields
  function automatic logic desc_direction(logic [55:0] desc);
    return desc[55];
  endfunction

  function automatic logic [15:0] desc_tag(logic [55:0] desc);
    return desc[54:39];
  endfunction

  function automatic logic [55:0] make_descriptor(logic direction, logic [15:0] tag, logic hint,
                                                  logic rank, logic [2:0] group, logic [1:0] bank,
                                                  logic [17:0] row, logic [10:0] column);
    return {direction, tag, hint, 3'b000, rank, group, bank, row, column};
  endfunction

  // Grant fields
  function automatic logic [15:0] grant_tag(logic [53:0] grant);
    return grant[45:30];
  endfunction

  function automatic logic grant_direction(logic [53:0] grant);
    return grant[53];
  endfunction

  function automatic logic grant_hint(logic [53:0] grant);
    return grant[29];
  endfunction

  function automatic logic [17:0] grant_row(logic [53:0] grant);
    return grant[28:11];
  endfunction

  // Global bank index {rank, group, bank}
  function automatic logic [5:0] grant_bank(logic [53:0] grant);
    return grant[51:46];
  endfunction

  // Queue key {rank, group, bank, direction}
  function automatic logic [6:0] grant_queue(logic [53:0] grant);
    return {grant[51:46], grant[53]};
  endfunction

  // Same burst: rank, group, bank, row and column bits 10:4
  function automatic logic [30:0] grant_burst(logic [53:0] grant);
    return {grant[51:46], grant[28:11], grant[10:4]};
  endfunction

  // Hash: each location bit is the parity of address bits 37:11 under its mask
  typedef logic [26:0] hash_masks_t [6];

  function automatic logic [5:0] hash_location(logic [55:0] desc, hash_masks_t masks);
    logic [5:0] bits;
    for (int i = 0; i < 6; i++)
      bits[i] = ^(desc[37:11] & masks[i]);
    return {bits[5], bits[4:2], bits[1:0]};
  endfunction

  function automatic logic [53:0] expected_grant(logic [55:0] desc, hash_masks_t masks);
    logic [5:0] location;
    location = hash_location(desc, masks);
    return {desc[55], 1'b0, location, desc[54:38], desc[28:0]};
  endfunction

  function automatic logic [26:0] default_mask(int i);
    return 27'(1) << (18 + i);
  endfunction

  // Echo record
  function automatic logic [31:0] echo_record(logic [3:0] code, logic [1:0] phase, logic rank,
                                              logic [2:0] group, logic [1:0] bank,
                                              logic [17:0] row);
    return {2'b00, row, bank, group, rank, phase, code};
  endfunction

  // xorshift64, so that the stimulus does not depend on the simulator's generator
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

endpackage
