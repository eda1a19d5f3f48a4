// Turns the registered echo record into timer loads and row updates for the slice's
// sixteen banks (bank index group * 4 + bank), where rank-wide commands reach every bank
// and same-bank commands that bank index in every group. The programmed timings count
// DRAM clocks from the command. Each load adds the command's phase and is rounded up to
// clk cycles, so a timer at zero allows the next command anywhere in that cycle.
module echo_decode (
    input  logic        clk,
    input  logic [3:0]  echo_code,
    input  logic [1:0]  echo_phase,
    input  logic        echo_own,
    input  logic [1:0]  echo_group,
    input  logic [1:0]  echo_bank,
    input  logic [7:0]  timing_rcd,
    input  logic [7:0]  timing_rp,
    input  logic [7:0]  timing_rtp,
    input  logic [7:0]  timing_ras,
    input  logic [7:0]  timing_wr,
    input  logic [7:0]  timing_wtr_l,
    input  logic [7:0]  timing_wtr_s,
    input  logic [9:0]  timing_rfc,
    input  logic [9:0]  timing_rfcsb,
    output logic [15:0] load_activate,
    output logic [15:0] load_refresh,
    output logic [15:0] load_auto_close,
    output logic [15:0] load_precharge,
    output logic [15:0] row_open,
    output logic [15:0] column_done,
    output logic [3:0]  write_same_group,
    output logic [3:0]  write_other_group,
    output logic [8:0]  activate_cycles,
    output logic [6:0]  close_cycles,
    output logic [6:0]  precharge_cycles,
    output logic [6:0]  column_cycles,
    output logic [6:0]  write_same_cycles,
    output logic [6:0]  write_other_cycles
);

    localparam logic [3:0] CODE_ACT   = 4'd1;
    localparam logic [3:0] CODE_RD    = 4'd2;
    localparam logic [3:0] CODE_RDA   = 4'd3;
    localparam logic [3:0] CODE_WR    = 4'd4;
    localparam logic [3:0] CODE_WRA   = 4'd5;
    localparam logic [3:0] CODE_PRE   = 4'd6;
    localparam logic [3:0] CODE_PREAB = 4'd7;
    localparam logic [3:0] CODE_PRESB = 4'd8;
    localparam logic [3:0] CODE_REFAB = 4'd9;
    localparam logic [3:0] CODE_REFSB = 4'd10;

    function automatic logic [8:0] to_cycles(input logic [9:0] dram_clocks, input logic [1:0] phase);
        return 9'(({1'b0, dram_clocks} + {9'd0, phase} + 11'd3) >> 2);
    endfunction

    function automatic logic [6:0] to_short_cycles(input logic [7:0] dram_clocks, input logic [1:0] phase);
        return 7'(({1'b0, dram_clocks} + {7'd0, phase} + 9'd3) >> 2);
    endfunction

    // Auto-precharge sums
    // The sums are registered because the timings do not change in traffic. A new timing
    // reaches them one cycle late, which only affects a load made in that cycle. The bank
    // timers add close_cycles to the precharge timer, which holds tRAS after the ACT, so an
    // auto-precharge starts at the later of that and the column's own delay.
    logic [8:0] read_close_clocks;
    logic [8:0] write_close_clocks;

    always_ff @(posedge clk) begin
        read_close_clocks  <= {1'b0, timing_rtp} + {1'b0, timing_rp};
        write_close_clocks <= {1'b0, timing_wr} + {1'b0, timing_rp};
        close_cycles       <= to_short_cycles(timing_rp, 2'd0);
    end

    // Command decode
    logic       is_act;
    logic       is_open_column;
    logic       is_column;
    logic       is_write;
    logic       is_bank_close;
    logic       is_auto_close;
    logic       is_rank_close;
    logic       is_same_bank_close;
    logic       is_refresh;
    logic [3:0] own_group;
    logic [3:0] bank_match;

    assign is_act             = echo_code == CODE_ACT;
    assign is_open_column     = echo_code == CODE_RD || echo_code == CODE_WR;
    assign is_column          = is_open_column || echo_code == CODE_RDA || echo_code == CODE_WRA;
    assign is_write           = echo_code == CODE_WR || echo_code == CODE_WRA;
    assign is_auto_close      = echo_code == CODE_RDA || echo_code == CODE_WRA;
    assign is_bank_close      = echo_code == CODE_PRE || is_auto_close;
    assign is_rank_close      = echo_code == CODE_PREAB || echo_code == CODE_REFAB;
    assign is_same_bank_close = echo_code == CODE_PRESB || echo_code == CODE_REFSB;
    assign is_refresh         = echo_code == CODE_REFAB || echo_code == CODE_REFSB;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            own_group[i]  = echo_own && echo_group == 2'(i);
            bank_match[i] = echo_bank == 2'(i);
        end
    end

    // Load values
    // Every timing is converted before the command picks one, so the adders run in
    // parallel with the decode.
    always_comb begin
        case (echo_code)
            CODE_RDA:   activate_cycles = to_cycles({1'b0, read_close_clocks}, echo_phase);
            CODE_WRA:   activate_cycles = to_cycles({1'b0, write_close_clocks}, echo_phase);
            CODE_REFAB: activate_cycles = to_cycles(timing_rfc, echo_phase);
            CODE_REFSB: activate_cycles = to_cycles(timing_rfcsb, echo_phase);
            default:    activate_cycles = to_cycles({2'b00, timing_rp}, echo_phase);
        endcase
    end

    always_comb begin
        case (echo_code)
            CODE_ACT: precharge_cycles = to_short_cycles(timing_ras, echo_phase);
            CODE_RD:  precharge_cycles = to_short_cycles(timing_rtp, echo_phase);
            default:  precharge_cycles = to_short_cycles(timing_wr, echo_phase);
        endcase
    end

    assign column_cycles      = to_short_cycles(timing_rcd, echo_phase);
    assign write_same_cycles  = to_short_cycles(timing_wtr_l, echo_phase);
    assign write_other_cycles = to_short_cycles(timing_wtr_s, echo_phase);

    // Per-bank strobes
    // Every command that loads the activate timer also closes the bank's row.
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            for (int b = 0; b < 4; b++) begin
                load_activate[g*4+b]  = (own_group[g] && bank_match[b] && is_bank_close)
                                        || is_rank_close
                                        || (bank_match[b] && is_same_bank_close);
                load_refresh[g*4+b]    = is_refresh && (echo_code == CODE_REFAB || bank_match[b]);
                load_auto_close[g*4+b] = own_group[g] && bank_match[b] && is_auto_close;
                load_precharge[g*4+b] = own_group[g] && bank_match[b] && (is_act || is_open_column);
                row_open[g*4+b]       = own_group[g] && bank_match[b] && is_act;
                column_done[g*4+b]    = own_group[g] && bank_match[b] && is_column;
            end
        end
    end

    // Write to read, per group
    assign write_same_group  = is_write ? own_group : 4'b0000;
    assign write_other_group = is_write ? ~own_group : 4'b0000;

endmodule
