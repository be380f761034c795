// ============================================================================
// mt_bins.v  Solution queue, bin ring, ghost list and readout
// ============================================================================

module mt_bins (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [5:0]  cross_count,
    input  wire        cross_phase,

    // Lane results of the half issued five cycles ago
    input  wire        job_valid,
    input  wire        job_last,
    input  wire        job_half,
    input  wire        job_four,
    input  wire [15:0] job_hits,
    input  wire        kept_a,
    input  wire [5:0]  bin_a,
    input  wire [4:0]  angle_a,
    input  wire [4:0]  residual_a,
    input  wire        kept_b,
    input  wire [5:0]  bin_b,
    input  wire [4:0]  angle_b,
    input  wire [4:0]  residual_b,

    output reg  [27:0] cand_n,
    output reg  [21:0] cand_n1,
    output wire [1:0]  queue_full,
    output wire        late,
    output wire        ghost
);

    // ========================================================================
    // Lanes of the finished job
    // ========================================================================

    reg        kept_p0, kept_p1;
    reg [10:0] sol_p0, sol_p1;
    reg [4:0]  residual_p0, residual_p1;

    always @(posedge clk) begin
        kept_p0     <= kept_a;
        kept_p1     <= kept_b;
        sol_p0      <= {bin_a, angle_a};
        sol_p1      <= {bin_b, angle_b};
        residual_p0 <= residual_a;
        residual_p1 <= residual_b;
    end

    wire [3:0]  kept = !job_valid || !job_last ? 4'd0 :
                       job_half ? {kept_b, kept_a, kept_p1, kept_p0} : {2'b00, kept_b, kept_a};
    wire [10:0] sol0 = job_half ? sol_p0 : {bin_a, angle_a};
    wire [10:0] sol1 = job_half ? sol_p1 : {bin_b, angle_b};
    wire [10:0] sol2 = {bin_a, angle_a};
    wire [10:0] sol3 = {bin_b, angle_b};
    wire [4:0]  res0 = job_half ? residual_p0 : residual_a;
    wire [4:0]  res1 = job_half ? residual_p1 : residual_b;

    // a <= b, bit by bit so that it maps to LUTs rather than a carry chain
    function at_most;
        input [4:0] a;
        input [4:0] b;
        integer i;
        begin
            at_most = 1'b1;
            for (i = 0; i < 5; i = i + 1)
                at_most = (b[i] & ~a[i]) | (~(a[i] ^ b[i]) & at_most);
        end
    endfunction

    // Straightest four-layer laterality, the lower lane on a tie
    wire        pick_low  = kept[0] && (!kept[1] || at_most(res0, res1));
    wire        pick_high = kept[2] && (!kept[3] || at_most(residual_a, residual_b));
    wire        any_low   = kept[0] || kept[1];
    wire        any_high  = kept[2] || kept[3];
    wire [4:0]  res_low   = pick_low ? res0 : res1;
    wire [4:0]  res_high  = pick_high ? residual_a : residual_b;
    wire [10:0] best_low  = pick_low ? sol0 : sol1;
    wire [10:0] best_high = pick_high ? sol2 : sol3;
    wire        use_low   = any_low && (!any_high || at_most(res_low, res_high));
    wire [10:0] best      = use_low ? best_low : best_high;

    // Three-layer entries hold at most three lateralities
    wire [2:0]  offered   = job_four ? {2'b00, any_low || any_high} : kept[2:0];
    wire [32:0] offered_solutions = job_four ? {22'd0, best} : {sol2, sol1, sol0};

    // ========================================================================
    // Solution queue: records of up to three solutions, eight solutions in all
    // ========================================================================

    // Record {hits, four, accepted[2:0], solution 2, 1, 0}, solution {bin, angle}
    reg [52:0] records [0:7];
    reg [2:0]  write_record;
    reg [2:0]  read_record;
    reg [3:0]  held;
    reg [2:0]  done;

    // The solution to apply is prepared one cycle ahead in registers, from
    // the head record as it will be after this cycle.
    reg        head_four;
    reg [15:0] head_hits;
    reg [5:0]  sol_bin;
    reg [4:0]  sol_angle;
    reg [2:0]  take;
    reg        record_done;

    wire       applying = held != 4'd0 && !clear;
    wire [5:0] age      = cross_count - sol_bin;
    wire       too_late = age >= 6'd36;

    // Kept solutions beyond the free places are dropped
    wire [3:0]  after_pop = held - {3'd0, applying};
    wire [3:0]  space     = 4'd8 - after_pop;
    reg  [2:0]  accepted;
    always @* begin
        case (space)
        4'd0:    accepted = 3'b000;
        4'd1:    accepted = offered & (offered[0] ? 3'b001 : offered[1] ? 3'b010 : 3'b100);
        4'd2:    accepted = offered & (offered[0] ? (offered[1] ? 3'b011 : 3'b101) : 3'b110);
        default: accepted = offered;
        endcase
    end

    wire [1:0]  offered_count  = {1'b0, offered[0]} + {1'b0, offered[1]} + {1'b0, offered[2]};
    wire [1:0]  accepted_count = {1'b0, accepted[0]} + {1'b0, accepted[1]} + {1'b0, accepted[2]};
    wire        append   = accepted != 3'd0 && !clear;
    wire [52:0] appended = {job_hits, job_four, accepted, offered_solutions};

    always @(posedge clk) begin
        if (append)
            records[write_record] <= appended;
    end

    wire        pop_record = applying && record_done;
    wire [2:0]  read_next  = read_record + {2'd0, pop_record};
    wire [2:0]  done_next  = pop_record ? 3'd0 : applying ? done | take : done;
    wire [52:0] head_next  = append && write_record == read_next ? appended : records[read_next];
    wire [2:0]  left_next  = head_next[35:33] & ~done_next;
    wire [2:0]  take_next  = left_next[0] ? 3'b001 : left_next[1] ? 3'b010 : 3'b100;

    always @(posedge clk) begin
        head_four   <= head_next[36];
        head_hits   <= head_next[52:37];
        take        <= take_next;
        record_done <= (left_next & ~take_next) == 3'd0;
        {sol_bin, sol_angle} <= left_next[0] ? head_next[10:0] : left_next[1] ? head_next[21:11] : head_next[32:22];
    end

    always @(posedge clk) begin
        if (rst || clear) begin
            write_record <= 3'd0;
            read_record  <= 3'd0;
            held         <= 4'd0;
            done         <= 3'd0;
        end else begin
            if (append)
                write_record <= write_record + 3'd1;
            read_record <= read_next;
            done        <= done_next;
            held        <= after_pop + (append ? {2'd0, accepted_count} : 4'd0);
        end
    end

    assign queue_full = clear ? 2'd0 : offered_count - accepted_count;
    assign late       = applying && too_late;

    // ========================================================================
    // Bin ring
    // ========================================================================

    // Slot b mod 32 holds {q, cnt} and {angle, hits}. Its valid bit is
    // cleared ten crossings after the bin, before any solution of the next
    // bin with the same slot can arrive, so no tag is kept. The valid bits
    // are held relative to the crossing, bit i for bin C + i, and rotate down
    // by one at every crossing, so the cleared bin C-10 (bit 22) and the read
    // bins n = C-36 and n+1 (bit 29 in phase 1 of C-1 and phase 0 of C) sit
    // at fixed places.
    reg [31:0] bin_valid;
    reg [5:0]  rank_ram [0:31];
    reg [20:0] best_ram [0:31];

    wire [4:0] apply_slot = sol_bin[4:0];
    wire [4:0] apply_now  = sol_bin[4:0] - cross_count[4:0];
    wire [4:0] apply_next = apply_now - {4'd0, cross_phase};
    wire       apply      = applying && !too_late;
    wire [5:0] rank_old   = bin_valid[apply_now] ? rank_ram[apply_slot] : 6'd0;
    wire [1:0] quality    = head_four ? 2'd2 : 2'd1;
    wire       raise      = quality > rank_old[5:4];
    wire       same       = quality == rank_old[5:4];
    wire [3:0] count_up   = rank_old[3:0] == 4'd15 ? 4'd15 : rank_old[3:0] + 4'd1;
    wire [5:0] rank_new   = raise ? {quality, 4'd1} : same ? {rank_old[5:4], count_up} : rank_old;
    wire [20:0] best_new  = {sol_angle, head_hits};

    always @(posedge clk) begin
        if (apply)
            rank_ram[apply_slot] <= rank_new;
        if (apply && raise)
            best_ram[apply_slot] <= best_new;
    end

    wire [31:0] moved = cross_phase ? {bin_valid[0], bin_valid[31:1]} : bin_valid;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_valid
            always @(posedge clk) begin
                if (rst || clear)
                    bin_valid[b] <= 1'b0;
                else if (b == 22 && cross_phase)
                    bin_valid[b] <= 1'b0;
                else
                    bin_valid[b] <= moved[b] || (apply && apply_next == b);
            end
        end
    endgenerate

    // ========================================================================
    // Ghost list
    // ========================================================================

    // An entry of bin C-53 is invalidated at phase 0 of C, applied at the
    // end of phase 1 of C-1 to the entry as it is after a push in that cycle.
    reg [3:0]  ghost_valid;
    reg [23:0] ghost_bin;
    reg [63:0] ghost_hits;
    reg [1:0]  ghost_next;

    wire       push    = apply && raise && head_four;
    wire [5:0] expired = cross_count - 6'd52;

    always @(posedge clk) begin
        if (rst || clear)
            ghost_next <= 2'd0;
        else if (push)
            ghost_next <= ghost_next + 2'd1;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_ghost
            wire here = push && ghost_next == g;

            always @(posedge clk) begin
                if (rst || clear)
                    ghost_valid[g] <= 1'b0;
                else if (here)
                    ghost_valid[g] <= !(cross_phase && sol_bin == expired);
                else if (cross_phase && ghost_bin[6*g +: 6] == expired)
                    ghost_valid[g] <= 1'b0;
                if (here) begin
                    ghost_bin[6*g +: 6]    <= sol_bin;
                    ghost_hits[16*g +: 16] <= head_hits;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Readout of bins n and n+1 at C = n + 36
    // ========================================================================

    // Bin n is read in phase 1 of C-1 together with the solution applied in
    // that cycle, and bin n+1 in phase 0 of C, so one read port serves both.
    wire [4:0]  read_slot  = cross_count[4:0] - 5'd3;
    wire        read_valid = bin_valid[29];
    wire [5:0]  read_rank  = rank_ram[read_slot];
    wire [20:0] read_best  = best_ram[read_slot];
    wire        bypass     = apply && apply_slot == read_slot;
    wire        early_valid = read_valid || bypass;
    wire [5:0]  early_rank  = bypass ? rank_new : read_rank;
    wire [20:0] early_best  = bypass && raise ? best_new : read_best;

    reg  [26:0] early;

    always @(posedge clk) begin
        if (rst)
            early <= 27'd0;
        else if (cross_phase)
            early <= early_valid ? {early_rank, early_best} : 27'd0;
    end

    // Ghost rule for a three-layer candidate
    wire [5:0] bin_n;

    mt_sub #(.WIDTH(6)) sub_bin_n (.a(cross_count), .b(6'd36), .difference(bin_n));
    reg        ghost_match;
    reg        covered;
    reg [5:0]  distance;
    integer h, l;

    always @* begin
        ghost_match = 1'b0;
        for (h = 0; h < 4; h = h + 1) begin
            distance = ghost_bin[6*h +: 6] - bin_n;
            covered  = 1'b1;
            for (l = 0; l < 4; l = l + 1)
                if (early[4*l + 3] && ghost_hits[16*h + 4*l +: 4] != early[4*l +: 4])
                    covered = 1'b0;
            if (ghost_valid[h] && distance != 6'd0 && (distance <= 6'd16 || distance >= 6'd48) && covered)
                ghost_match = 1'b1;
        end
    end

    wire suppress = early[26:25] == 2'd1 && ghost_match;

    always @(posedge clk) begin
        if (rst) begin
            cand_n  <= 28'd0;
            cand_n1 <= 22'd0;
        end else if (!cross_phase) begin
            cand_n  <= {suppress, early};
            cand_n1 <= read_valid ? {read_rank, read_best[15:0]} : 22'd0;
        end
    end

    assign ghost = !cross_phase && suppress;

endmodule
