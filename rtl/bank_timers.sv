// Bank timers of one bank group, counting clk cycles down to zero. Each bank has an
// activate timer (tRP, auto-precharge and refresh), a precharge timer (tRAS, tRTP, write
// to precharge) and a column timer (tRCD); the group has one write-to-read timer. A load
// keeps the later of the running deadline and the new one. A timer is ready once it has
// reached zero, and a bank stays in refresh until its activate timer reaches zero after a
// refresh load.
module bank_timers (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [3:0] load_activate,
    input  logic [3:0] load_refresh,
    input  logic [3:0] load_auto_close,
    input  logic [3:0] load_precharge,
    input  logic [3:0] load_column,
    input  logic       write_same_group,
    input  logic       write_other_group,
    input  logic [8:0] activate_cycles,
    input  logic [6:0] close_cycles,
    input  logic [6:0] precharge_cycles,
    input  logic [6:0] column_cycles,
    input  logic [6:0] write_same_cycles,
    input  logic [6:0] write_other_cycles,
    output logic [3:0] activate_ready,
    output logic [3:0] refresh_ready,
    output logic [3:0] precharge_ready,
    output logic [3:0] column_ready,
    output logic       read_ready
);

    logic [3:0][8:0] activate_count;
    logic [3:0][6:0] precharge_count;
    logic [3:0][6:0] column_count;
    logic [6:0]      write_read_count;
    logic [3:0]      refreshing;

    function automatic logic [8:0] step_long(input logic [8:0] count, input logic load,
                                             input logic [8:0] cycles);
        if (load && cycles >= count) begin
            return cycles;
        end
        return (count == 9'd0) ? 9'd0 : count - 9'd1;
    endfunction

    function automatic logic [6:0] step_short(input logic [6:0] count, input logic load,
                                              input logic [6:0] cycles);
        if (load && cycles >= count) begin
            return cycles;
        end
        return (count == 7'd0) ? 7'd0 : count - 7'd1;
    endfunction

    // Write to read load
    logic       write_load;
    logic [6:0] write_cycles;

    assign write_load   = write_same_group || write_other_group;
    assign write_cycles = write_same_group ? write_same_cycles : write_other_cycles;

    // Auto-precharge close
    // After RDA or WRA the bank precharges once the precharge timer has run out, then takes
    // tRP, so the later of that and the column's own close time is loaded.
    logic [3:0][8:0] precharge_close;
    logic [3:0][8:0] activate_load;
    logic [3:0][8:0] activate_next;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            precharge_close[b] = {2'b00, precharge_count[b]} + {2'b00, close_cycles};
            if (load_auto_close[b] && precharge_close[b] > activate_cycles) begin
                activate_load[b] = precharge_close[b];
            end else begin
                activate_load[b] = activate_cycles;
            end
            activate_next[b] = step_long(activate_count[b], load_activate[b], activate_load[b]);
        end
    end

    // Countdown
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            activate_count   <= '0;
            precharge_count  <= '0;
            column_count     <= '0;
            write_read_count <= '0;
            refreshing       <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                activate_count[b]  <= activate_next[b];
                refreshing[b]      <= (load_refresh[b] || refreshing[b]) && activate_next[b] != 9'd0;
                precharge_count[b] <= step_short(precharge_count[b], load_precharge[b], precharge_cycles);
                column_count[b]    <= step_short(column_count[b], load_column[b], column_cycles);
            end
            write_read_count <= step_short(write_read_count, write_load, write_cycles);
        end
    end

    // Ready flags
    // Taken from the counts as they stand, so a head class registered at an edge sees a
    // load of that edge one cycle later. The class only guides the pick, and this keeps
    // the echo decode out of the class path.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            activate_ready[b]  = activate_count[b] == 9'd0;
            refresh_ready[b]   = !refreshing[b];
            precharge_ready[b] = precharge_count[b] == 7'd0;
            column_ready[b]    = column_count[b] == 7'd0;
        end
        read_ready = write_read_count == 7'd0;
    end

endmodule
