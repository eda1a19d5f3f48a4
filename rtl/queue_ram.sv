// Queue store of one bank group: 32 words of 46 bits, one write and one read port
module queue_ram (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [4:0]  write_address,
    input  logic [45:0] write_data,
    input  logic        read_enable,
    input  logic [4:0]  read_address,
    output logic [45:0] read_data
);

    logic write_clock;
    logic read_clock;

    // Port clocks
    // Each port clock runs only in a cycle that uses the port, because an ungated
    // clock costs the macro about three times its power budget.
    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_enable),
        .scan_en   (scan_en),
        .gated_clk (write_clock)
    );

    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_enable),
        .scan_en   (scan_en),
        .gated_clk (read_clock)
    );

    fakeregfile_32x46 u_ram (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .waddr_in  (write_address),
        .wen_in    (write_enable),
        .wmask_in  ({46{1'b1}}),
        .rclk      (read_clock),
        .wclk      (write_clock)
    );

endmodule
