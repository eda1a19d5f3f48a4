`timescale 1ns / 1ps

// Four-state check: no control output is unknown once the resets have ended
module xcheck_tb;

  localparam real PERIOD_NS = 1.25;
  localparam real REG_PERIOD_NS = 10.0;
  localparam int CHECK_CYCLES = 400;

  logic        clk;
  logic        rst_n;
  logic        desc_valid;
  logic [55:0] desc_data;
  logic        credit_return;
  logic [31:0] echo_data;
  logic        grant_valid;
  logic [53:0] grant_data;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        cfg_req;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [10:0] scan_out;

  snipefish dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .credit_return(credit_return),
    .echo_data(echo_data),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(11'b0),
    .scan_out(scan_out)
  );

  int unsigned unknown;
  bit          checking;
  int unsigned credits;
  int unsigned grants;
  bit          acked;

  initial begin
    clk = 0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 0;
    #0.37;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs, from the first clk edge after both resets have had time to end
  always @(posedge clk)
    if (checking) begin
      if ($isunknown(credit_return) || $isunknown(grant_valid) || $isunknown(cfg_ack) || $isunknown(scan_out)) begin
        unknown++;
        if (unknown == 1)
          $display("XCHECK FAIL at %0.3f ns: credit_return %b, grant_valid %b, cfg_ack %b, scan_out %b",
                   $realtime, credit_return, grant_valid, cfg_ack, scan_out);
      end
      credits += credit_return === 1'b1;
      grants += grant_valid === 1'b1;
      acked |= cfg_ack === 1'b1;
    end

  // Eight reads after the credits come back, with the back end's PREab to both ranks
  task automatic traffic();
    repeat (12)
      @(posedge clk);
    #0.1;
    echo_data = 32'h0000_0007;
    @(posedge clk);
    #0.1;
    echo_data = 32'h0000_0047;
    @(posedge clk);
    #0.1;
    echo_data = '0;
    for (int i = 0; i < 8; i++) begin
      desc_valid = 1'b1;
      desc_data = {1'b0, 16'(i + 1), 1'b1, 3'b000, 1'b0, 3'(i), 2'(i), 18'(i + 5), 11'h000};
      @(posedge clk);
      #0.1;
    end
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  task automatic register_read();
    @(posedge reg_clk);
    #0.1;
    cfg_req = 1'b1;
    cfg_addr = 8'h0A;
    for (int i = 0; i < 40 && cfg_ack !== 1'b1; i++)
      @(posedge reg_clk);
    #0.1;
    cfg_req = 1'b0;
  endtask

  initial begin
    unknown = 0;
    checking = 0;
    credits = 0;
    grants = 0;
    acked = 0;
    rst_n = 0;
    reg_rst_n = 0;
    desc_valid = 0;
    desc_data = '0;
    echo_data = '0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    repeat (20)
      @(posedge clk);
    #0.3;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (6)
      @(posedge reg_clk);
    checking = 1;
    fork
      traffic();
      register_read();
    join
    repeat (CHECK_CYCLES)
      @(posedge clk);
    if (unknown == 0 && credits > 0 && grants > 0 && acked)
      $display("XCHECK PASS: no unknown control output after reset (%0d credit pulses, %0d grants, register read acknowledged)",
               credits, grants);
    else if (unknown == 0)
      $display("XCHECK FAIL: outputs stayed quiet after reset (%0d credit pulses, %0d grants, register read %s)",
               credits, grants, acked ? "acknowledged" : "not acknowledged");
    $finish;
  end

endmodule
