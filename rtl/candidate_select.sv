// Candidate of one bank group for the batch former. Each head's class is registered at
// the edge where its head and expected row change, so the select only masks blocked heads
// and a bank being popped, then takes the forced bank's oldest head, else the best class
// in the window direction, else the best in the other, with ties going to the first bank
// after a rotating pointer. The pick parity toggles on every pop applied and travels with
// every candidate, beside reports of the work left in each direction.
module candidate_select (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [7:0]       head_bypass,
    input  logic [7:0]       head_refill,
    input  logic [17:0]      enq_row,
    input  logic [17:0]      refill_row,
    input  logic [3:0]       expected_valid,
    input  logic [3:0][17:0] expected_row,
    input  logic [3:0]       activate_ready,
    input  logic [3:0]       refresh_ready,
    input  logic [3:0]       precharge_ready,
    input  logic [3:0]       column_ready,
    input  logic             read_ready,
    input  logic [7:0][45:0] head_entry,
    input  logic [7:0]       head_valid,
    input  logic [7:0]       head_blocked,
    input  logic [3:0]       oldest_write,
    input  logic             pop_valid,
    input  logic [1:0]       pop_bank,
    input  logic             pop_dir,
    input  logic             force_valid,
    input  logic [1:0]       force_bank,
    input  logic             window_dir,
    input  logic [1:0]       refill_pending,
    output logic [51:0]      cand,
    output logic             read_eligible,
    output logic             write_eligible
);

    localparam logic [1:0] CLASS_NONE      = 2'd0;
    localparam logic [1:0] CLASS_NOT_READY = 2'd1;
    localparam logic [1:0] CLASS_MISS      = 2'd2;
    localparam logic [1:0] CLASS_HIT       = 2'd3;

    // First request at or after start
    function automatic logic [3:0] first_from(input logic [3:0] request, input logic [1:0] start);
        logic [3:0] grant;
        grant = 4'b0000;
        for (int i = 3; i >= 0; i--) begin
            if (request[2'(start + 2'(i))]) begin
                grant = 4'b0001 << (start + 2'(i));
            end
        end
        return grant;
    endfunction

    // Head classes
    // Queue index is bank * 2 + direction, and direction 1 is write. The expected row is
    // compared with the held, the bypassed and the refilled row alike, and the load picks
    // the result last.
    logic [7:0]      hold_hit;
    logic [3:0]      bypass_hit;
    logic [3:0]      refill_hit;
    logic [7:0]      hit;
    logic [7:0]      ready;
    logic [7:0][1:0] class_next;
    logic [7:0][1:0] head_class;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bypass_hit[b] = enq_row == expected_row[b];
            refill_hit[b] = refill_row == expected_row[b];
        end
        for (int q = 0; q < 8; q++) begin
            hold_hit[q] = head_entry[q][28:11] == expected_row[q/2];
            if (head_bypass[q]) begin
                hit[q] = expected_valid[q/2] && bypass_hit[q/2];
            end else if (head_refill[q]) begin
                hit[q] = expected_valid[q/2] && refill_hit[q/2];
            end else begin
                hit[q] = expected_valid[q/2] && hold_hit[q];
            end
            // A refreshing bank is not ready whatever grants are in flight
            if (!refresh_ready[q/2]) begin
                ready[q] = 1'b0;
            end else if (hit[q]) begin
                ready[q] = column_ready[q/2] && (q % 2 == 1 || read_ready);
            end else if (expected_valid[q/2]) begin
                ready[q] = precharge_ready[q/2];
            end else begin
                ready[q] = activate_ready[q/2];
            end
            if (!ready[q]) begin
                class_next[q] = CLASS_NOT_READY;
            end else if (hit[q]) begin
                class_next[q] = CLASS_HIT;
            end else begin
                class_next[q] = CLASS_MISS;
            end
        end
    end

    always_ff @(posedge clk) begin
        head_class <= class_next;
    end

    // Offered heads
    // A popped bank offers nothing in the cycle its pop is applied, because the classes
    // of its heads were registered before the pop moved its expected row. Eligibility only
    // leaves out the popped head itself.
    logic [7:0]      eligible;
    logic [7:0]      offerable;
    logic [7:0][1:0] offer_class;
    logic            read_offer;
    logic            write_offer;

    always_comb begin
        for (int q = 0; q < 8; q++) begin
            eligible[q]    = head_valid[q] && !head_blocked[q]
                             && !(pop_valid && {pop_bank, pop_dir} == 3'(q));
            offerable[q]   = head_valid[q] && !head_blocked[q]
                             && !(pop_valid && pop_bank == 2'(q / 2));
            offer_class[q] = offerable[q] ? head_class[q] : CLASS_NONE;
        end
    end

    assign read_offer  = |(offerable & 8'b01010101);
    assign write_offer = |(offerable & 8'b10101010);

    // Best head per direction
    logic [1:0]      pointer;
    logic [1:0][3:0] hit_request;
    logic [1:0][3:0] miss_request;
    logic [1:0][3:0] wait_request;
    logic [1:0][3:0] best;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 4; b++) begin
                hit_request[d][b]  = offer_class[2*b+d] == CLASS_HIT;
                miss_request[d][b] = offer_class[2*b+d] == CLASS_MISS;
                wait_request[d][b] = offer_class[2*b+d] == CLASS_NOT_READY;
            end
            if (hit_request[d] != 4'b0000) begin
                best[d] = first_from(hit_request[d], pointer);
            end else if (miss_request[d] != 4'b0000) begin
                best[d] = first_from(miss_request[d], pointer);
            end else begin
                best[d] = first_from(wait_request[d], pointer);
            end
        end
    end

    // Choice
    // Each direction picks its bank on its own and the direction is chosen last, so the
    // wide entry multiplexer starts before the window decision is known.
    logic            forced_dir;
    logic            use_force;
    logic            chosen_dir;
    logic [1:0][3:0] bank_select;

    assign forced_dir = oldest_write[force_bank];
    assign use_force  = force_valid && offerable[{force_bank, forced_dir}];
    assign chosen_dir = use_force ? forced_dir
                        : (window_dir ? write_offer : read_offer) ? window_dir : !window_dir;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            for (int b = 0; b < 4; b++) begin
                if (use_force) begin
                    bank_select[d][b] = 1'(d) == forced_dir && force_bank == 2'(b);
                end else begin
                    bank_select[d][b] = best[d][b];
                end
            end
        end
    end

    // Candidate register
    logic             parity;
    logic             parity_next;
    logic [1:0][1:0]  dir_class;
    logic [1:0][45:0] dir_entry;
    logic [1:0]       select_class;
    logic [1:0]       select_bank;
    logic [45:0]      select_entry;

    assign parity_next = parity ^ pop_valid;

    always_comb begin
        for (int d = 0; d < 2; d++) begin
            dir_class[d] = CLASS_NONE;
            dir_entry[d] = '0;
            for (int b = 0; b < 4; b++) begin
                dir_class[d] = dir_class[d] | ({2{bank_select[d][b]}} & offer_class[2*b+d]);
                dir_entry[d] = dir_entry[d] | ({46{bank_select[d][b]}} & head_entry[2*b+d]);
            end
        end
        select_class = dir_class[chosen_dir];
        select_entry = dir_entry[chosen_dir];
        select_bank  = {|(bank_select[chosen_dir] & 4'b1100), |(bank_select[chosen_dir] & 4'b1010)};
    end

    // Eligibility beside the candidate
    // A direction has work left when it holds an eligible head other than the one offered,
    // or a head on its way from the RAM.
    function automatic logic several(input logic [3:0] heads);
        return heads != 4'b0000 && (heads & (heads - 4'd1)) != 4'b0000;
    endfunction

    logic [3:0] read_heads;
    logic [3:0] write_heads;
    logic       offered;
    logic       read_left;
    logic       write_left;

    always_comb begin
        for (int b = 0; b < 4; b++) begin
            read_heads[b]  = eligible[2*b];
            write_heads[b] = eligible[2*b+1];
        end
    end

    assign offered    = use_force || (chosen_dir ? write_offer : read_offer);
    assign read_left  = refill_pending[0] || several(read_heads)
                        || (read_heads != 4'b0000 && !(offered && !chosen_dir));
    assign write_left = refill_pending[1] || several(write_heads)
                        || (write_heads != 4'b0000 && !(offered && chosen_dir));

    // Only the class, the parity and the reports need a reset, because an empty select
    // gives zeros
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            parity         <= 1'b0;
            pointer        <= 2'd0;
            cand[51:50]    <= CLASS_NONE;
            cand[46]       <= 1'b0;
            read_eligible  <= 1'b0;
            write_eligible <= 1'b0;
        end else begin
            parity <= parity_next;
            if (pop_valid) begin
                pointer <= pop_bank + 2'd1;
            end
            cand[51:50]    <= select_class;
            cand[46]       <= parity_next;
            read_eligible  <= read_left;
            write_eligible <= write_left;
        end
    end

    always_ff @(posedge clk) begin
        cand[49]    <= chosen_dir && offered;
        cand[48:47] <= select_bank;
        cand[45:0]  <= select_entry;
    end

endmodule
