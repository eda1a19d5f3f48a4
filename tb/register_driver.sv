`timescale 1ns / 1ps

// Register port user on reg_clk, with the port's protocol checks
module register_driver
  import snipefish_bench_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam real DRIVE_DELAY_NS = 0.1;
  localparam int TIMEOUT_CYCLES = 2000;
  localparam int ACK_BOUND = 16;
  localparam int ANSWER_EDGES = 2;

  // The specification gives no figure for a fall too close to an edge for the synchronizer. We
  // give the extra edge to a fall up to 100 ps before the first edge that sees rst_n low.
  localparam real CLOSE_FALL_NS = 0.1;

  int unsigned errors;
  int unsigned acks;
  int unsigned accesses;
  logic        ack_before;
  logic        request_before;
  logic        resets_clear_before;
  bit          armed;
  int unsigned reset_edges;
  logic        write_before;
  logic [31:0] rdata_before;
  logic        port_reset_before;
  int unsigned port_release_edges;
  realtime     last_ack_time;
  realtime     edge_before;
  realtime     request_time;

  // Core reset as the port sees it
  int unsigned core_reset_edges;
  realtime     core_fall_time;
  bit          close_fall;
  int unsigned last_ack_reset_edge;

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR register at %0.3f ns: %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    acks = 0;
    accesses = 0;
    ack_before = 0;
    request_before = 0;
    resets_clear_before = 0;
    armed = 0;
    reset_edges = 0;
    write_before = 0;
    rdata_before = '0;
    port_reset_before = 0;
    port_release_edges = 0;
    last_ack_time = 0;
    edge_before = 0;
    request_time = 0;
    core_reset_edges = 0;
    core_fall_time = 0;
    close_fall = 0;
    last_ack_reset_edge = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  // Last edge of a core reset at which cfg_ack may still rise
  function automatic int unsigned last_answer_edge();
    return close_fall ? ANSWER_EDGES + 1 : ANSWER_EDGES;
  endfunction

  // The cfg_ack and cfg_rdata seen at an edge were loaded at the edge before, so they are judged
  // by the resets as sampled there.
  function automatic void check_pins();
    if (port_reset_before && (cfg_ack || cfg_rdata != '0))
      report($sformatf("cfg_ack %b, cfg_rdata %h loaded in a reset of reg_rst_n or at the first two edges after it",
                       cfg_ack, cfg_rdata));
    if (cfg_ack) begin
      acks++;
      last_ack_time = edge_before;
      last_ack_reset_edge = core_reset_edges;
      if (ack_before)
        report("cfg_ack high for two cycles");
      if (!request_before)
        report("cfg_ack without a request");
      if (core_reset_edges > last_answer_edge())
        report($sformatf("cfg_ack rose at reg_clk edge %0d after rst_n fell, the last allowed being edge %0d",
                         core_reset_edges, last_answer_edge()));
      if (core_reset_edges > 0 && request_time > core_fall_time)
        report($sformatf("cfg_ack rose at reg_clk edge %0d after rst_n fell, for a request raised after the fall",
                         core_reset_edges));
      if (write_before && cfg_rdata != '0)
        report($sformatf("cfg_rdata %h with the acknowledge of a write", cfg_rdata));
    end
    else if (cfg_rdata != '0 && !port_reset_before)
      report($sformatf("cfg_rdata %h without an acknowledge", cfg_rdata));
  endfunction

  always @(negedge rst_n)
    core_fall_time = $realtime;

  // Protocol at the pins, once the port's reset has had three edges to act
  always @(posedge reg_clk) begin
    reset_edges <= reg_rst_n ? 0 : reset_edges + 1;
    armed <= armed || reset_edges >= 2;
    if (armed)
      check_pins();
    ack_before <= cfg_ack;
    request_before <= cfg_req;
    write_before <= cfg_write;
    rdata_before <= cfg_rdata;
    resets_clear_before <= reg_rst_n && rst_n;
    edge_before <= $realtime;

    // The port acts from the third edge after reg_rst_n rises
    port_reset_before <= !reg_rst_n || port_release_edges < 2;
    if (!reg_rst_n)
      port_release_edges <= 0;
    else if (port_release_edges < 2)
      port_release_edges <= port_release_edges + 1;

    // A fall in this time step may not be recorded yet, so it counts as close
    if (rst_n)
      core_reset_edges <= 0;
    else begin
      if (core_reset_edges == 0)
        close_fall <= core_fall_time < edge_before || $realtime - core_fall_time <= CLOSE_FALL_NS;
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  // Inputs change a little after the edge, as in the descriptor driver
  task automatic next_cycle();
    @(posedge reg_clk);
    #(DRIVE_DELAY_NS);
  endtask

  // One access; acked is 0 when a reset of reg_rst_n dropped it. A held access is raised even in
  // reset and kept through one until its acknowledge.
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit acked, input bit held = 0);
    int waited;
    bit reset_seen;
    string kind;
    acked = 0;
    rdata = '0;
    next_cycle();
    while (!reg_rst_n && !held)
      next_cycle();
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    request_time = $realtime;
    accesses++;
    waited = 0;
    reset_seen = 0;
    forever begin
      next_cycle();
      if (!reg_rst_n && !held)
        break;
      reset_seen |= !reg_rst_n || !rst_n || !resets_clear_before;
      if (ack_before) begin
        acked = 1;
        rdata = rdata_before;
        if (!reset_seen && waited > ACK_BOUND)
          report($sformatf("cfg_ack %0d cycles after cfg_req", waited));
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        kind = write ? "write" : "read";
        report($sformatf("no acknowledge for %s of %h", kind, address));
        break;
      end
    end
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
    next_cycle();
  endtask

  // A write request raised and dropped while reg_rst_n is asserted, which the port must ignore
  task automatic request_in_reset(input logic [7:0] address, input logic [31:0] data);
    next_cycle();
    if (reg_rst_n) begin
      report("request_in_reset called outside the reset");
      return;
    end
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    accesses++;
    next_cycle();
    next_cycle();
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_wdata = '0;
    if (reg_rst_n)
      report("reg_rst_n rose while a request made in reset was still raised");
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    access(1'b1, address, data, unused, acked);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    access(1'b0, address, '0, data, acked);
  endtask

endmodule
