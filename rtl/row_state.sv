// Open-row table and expected row of the four banks of one bank group. The open row
// follows the echoed ACT and closing commands. Grants run ahead of their echoes, so while
// a bank has grants in flight its expected row is the row of its last granted entry, or
// closed when that entry carries the precharge hint, and otherwise the open row. The
// expected row is given as it stands after this edge.
module row_state (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       row_open,
    input  logic [3:0]       row_close,
    input  logic [3:0]       column_done,
    input  logic [17:0]      echo_row,
    input  logic             pop_valid,
    input  logic [1:0]       pop_bank,
    input  logic             pop_dir,
    input  logic [7:0][17:0] head_row,
    input  logic [7:0]       head_hint,
    output logic [3:0]       expected_valid,
    output logic [3:0][17:0] expected_row
);

    logic [3:0]       open_valid;
    logic [3:0][17:0] open_row;
    logic [3:0][17:0] granted_row;
    logic [3:0]       granted_close;
    logic [3:0][3:0]  in_flight;

    logic [3:0]       open_valid_next;
    logic [3:0][17:0] open_row_next;
    logic [3:0][17:0] granted_row_next;
    logic [3:0]       granted_close_next;
    logic [3:0][3:0]  in_flight_next;

    logic [3:0]       popped;
    logic [3:0]       busy_next;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            popped[b] = pop_valid && pop_bank == 2'(b);

            // Open row
            open_valid_next[b] = row_open[b] || (open_valid[b] && !row_close[b]);
            open_row_next[b]   = row_open[b] ? echo_row : open_row[b];

            // Grants in flight
            granted_row_next[b]   = popped[b] ? head_row[2*b+pop_dir] : granted_row[b];
            granted_close_next[b] = popped[b] ? head_hint[2*b+pop_dir] : granted_close[b];
            in_flight_next[b]     = in_flight[b];
            if (popped[b] && !column_done[b]) begin
                in_flight_next[b] = in_flight[b] + 4'd1;
            end
            if (column_done[b] && !popped[b] && in_flight[b] != 4'd0) begin
                in_flight_next[b] = in_flight[b] - 4'd1;
            end

            // Expected row
            // Whether grants stay in flight is decoded from the count as it stands, which
            // keeps the count's own update out of the row-hit path.
            if (in_flight[b] > 4'd1) begin
                busy_next[b] = 1'b1;
            end else if (in_flight[b] == 4'd1) begin
                busy_next[b] = popped[b] || !column_done[b];
            end else begin
                busy_next[b] = popped[b] && !column_done[b];
            end
            expected_valid[b] = busy_next[b] ? !granted_close_next[b] : open_valid_next[b];
            expected_row[b]   = busy_next[b] ? granted_row_next[b] : open_row_next[b];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open_valid <= '0;
            in_flight  <= '0;
        end else begin
            open_valid <= open_valid_next;
            in_flight  <= in_flight_next;
        end
    end

    always_ff @(posedge clk) begin
        open_row      <= open_row_next;
        granted_row   <= granted_row_next;
        granted_close <= granted_close_next;
    end

endmodule
