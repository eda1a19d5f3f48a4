// Grant port register at the south edge.
module grant_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        batch_valid,
  input  logic [53:0] batch_data,
  output logic        grant_valid,
  output logic [53:0] grant_data
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= batch_valid;
  end

  always_ff @(posedge clk) begin
    if (batch_valid)
      grant_data <= batch_data;
  end

endmodule
