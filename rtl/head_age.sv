// Age of the eight queue heads of one bank group, in cycles since each entry became a
// head, saturating at 1023. A bank is reported aged while one of its heads has reached
// the programmed limit.
module head_age (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [7:0] head_load,
    input  logic [7:0] head_valid_next,
    input  logic [9:0] age_limit,
    output logic [3:0] bank_aged
);

    logic [7:0][9:0] age;
    logic [7:0][9:0] age_next;
    logic [7:0]      head_aged;

    // A head loaded at this edge starts again from zero, so its aged flag is chosen last
    always_comb begin
        for (int h = 0; h < 8; h++) begin
            age_next[h] = (age[h] == 10'd1023) ? age[h] : age[h] + 10'd1;
            if (head_load[h]) begin
                head_aged[h] = head_valid_next[h] && age_limit == 10'd0;
            end else begin
                head_aged[h] = head_valid_next[h] && age_next[h] >= age_limit;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int h = 0; h < 8; h++) begin
            age[h] <= head_load[h] ? 10'd0 : age_next[h];
        end
    end

    // Head index is bank * 2 + direction
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_aged <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                bank_aged[b] <= head_aged[2*b] || head_aged[2*b+1];
            end
        end
    end

endmodule
