// ============================================================================
// mt_bins.v  Solution queue, bin ring, ghost list and readout
// ============================================================================

module mt_bins (
    input  wire        clk,
    input  wire        rst,
    input  wire        clear,
    input  wire [5:0]  cross_count,
    input  wire        cross_phase,

    // Lane result of the laterality issued five cycles ago
    input  wire        job_valid,
    input  wire        job_first,
    input  wire        job_last,
    input  wire        job_four,
    input  wire [15:0] job_hits,
    input  wire [5:0]  job_cross,
    input  wire        job_edge_late,
    input  wire        kept,
    input  wire        on_edge,
    input  wire [5:0]  bin,
    input  wire [4:0]  angle,
    input  wire [4:0]  residual,
    input  wire [7:0]  start,

    output reg  [27:0] cand_n,
    output reg  [21:0] cand_n1,
    output wire        late,
    output wire        ghost
);

    // ========================================================================
    // Straightest laterality of a four-layer job
    // ========================================================================

    // a < b, bit by bit so that it maps to LUTs rather than a carry chain
    function below;
        input [4:0] a;
        input [4:0] b;
        integer i;
        begin
            below = 1'b0;
            for (i = 0; i < 5; i = i + 1)
                below = (b[i] & ~a[i]) | (~(a[i] ^ b[i]) & below);
        end
    endfunction

    // Straighter than a choice, or as straight with the later signed t0
    function straighter;
        input [4:0] residual_a;
        input [7:0] t0_a;
        input [4:0] residual_b;
        input [7:0] t0_b;
        straighter = below(residual_a, residual_b) ||
                     (residual_a == residual_b && $signed(t0_a) > $signed(t0_b));
    endfunction

    // Only a solution in bin t - 16 can be late, and only when the job's
    // last laterality issues after 2t + 33 (Design Specification, 8.7). The
    // lateralities of a job issue in consecutive cycles, so the sequencer
    // knows this when the job starts and sends it along as job_edge_late.
    // A laterality on that edge then does not compete for the job's choice.
    // Ties of straightness go to the later t0, then to the earlier laterality.
    wire [10:0] solution = {bin, angle};

    reg        best_kept;
    reg [4:0]  best_residual;
    reg [7:0]  best_time;
    reg [10:0] best_solution;

    wire eligible = kept && !(on_edge && job_edge_late);
    wire prior    = !job_first && best_kept;
    wire replace  = eligible && (!prior || straighter(residual, start, best_residual, best_time));

    always @(posedge clk) begin
        if (job_valid) begin
            best_kept     <= prior || eligible;
            best_residual <= replace ? residual : best_residual;
            best_time     <= replace ? start : best_time;
            best_solution <= replace ? solution : best_solution;
        end
    end

    wire        four_offer       = prior || eligible;
    wire [10:0] straight         = replace ? solution : best_solution;
    wire        offered          = job_valid && (job_four ? job_last && four_offer : kept);
    wire [10:0] offered_solution = job_four ? straight : solution;

    // ========================================================================
    // Solution stage
    // ========================================================================

    // The head of the solution queue is applied before a new solution is
    // appended, and at most one is appended per cycle, so the queue never
    // holds more than one solution and is a single register.
    reg        held;
    reg        head_four;
    reg [15:0] head_hits;
    reg [5:0]  sol_bin;
    reg [4:0]  sol_angle;
    reg        too_late;

    // Only a three-layer solution in bin t - 16 can be late (section 8.7 of
    // the specification), so lateness is decided as the solution is
    // appended, from the job's crossing and the count of the apply cycle,
    // and the apply starts from a register. A simulation check compares it
    // with the bin's age at the apply.
    wire [5:0]  edge_age = cross_count + {5'd0, cross_phase} - job_cross + 6'd16;
    wire        due_late = !job_four && on_edge && edge_age >= 6'd36;
    wire        applying = held && !clear;
    wire        append   = offered && !clear;
    wire [27:0] appended = {job_hits, job_four, offered_solution};

    always @(posedge clk) begin
        if (rst || clear)
            held <= 1'b0;
        else
            held <= append;
        {head_hits, head_four, sol_bin, sol_angle} <= appended;
        too_late <= due_late;
    end

    assign late = applying && too_late;

    // ========================================================================
    // Bin ring
    // ========================================================================

    // Slot b mod 32 holds {q, cnt} and {angle, hits}. Its valid bit is cleared
    // ten crossings after the bin, before any solution of the next bin with
    // the same slot can arrive, so no tag is kept. The valid bits are kept
    // by slot, so the apply looks its bit up from a register.
    reg [31:0] bin_valid;

    // Slot x - k for k up to 3, in pieces of at most four bits, which
    // synthesis keeps in LUTs rather than on a carry chain of its own
    function [4:0] slot_before;
        input [4:0] x;
        input [1:0] k;
        begin
            slot_before[1:0] = x[1:0] - k;
            slot_before[4:2] = x[4:2] - {2'd0, x[1:0] < k};
        end
    endfunction

    wire [4:0]  apply_slot     = sol_bin[4:0];
    wire [4:0]  read_slot      = slot_before(cross_count[4:0], 2'd3);
    wire [4:0]  next_read_slot = slot_before(cross_count[4:0], cross_phase ? 2'd2 : 2'd3);

    // Apply, read-modify-write of the rank in LUT RAM, whose write is seen
    // by the read of the next cycle. Angle and hits change only with a
    // higher quality, so their word is only written and never read here.
    reg  [5:0]  ranks [0:31];

    wire        apply    = applying && !too_late;
    wire [5:0]  rank_old = bin_valid[apply_slot] ? ranks[apply_slot] : 6'd0;
    wire [1:0]  quality  = head_four ? 2'd2 : 2'd1;
    wire        raise    = quality > rank_old[5:4];
    wire        same     = quality == rank_old[5:4];
    wire [3:0]  count_up = rank_old[3:0] == 4'd15 ? 4'd15 : rank_old[3:0] + 4'd1;
    wire [5:0]  rank_new = raise ? {quality, 4'd1} : same ? {rank_old[5:4], count_up} : rank_old;
    wire [20:0] data_new = {sol_angle, head_hits};

    always @(posedge clk)
        if (apply)
            ranks[apply_slot] <= rank_new;

    // The block RAM copies and the ghost list take the apply a cycle later
    // from registers, because the rank comparison has no time left for the
    // routes to the block RAM columns and to the enables of the ghost list
    reg        commit;
    reg        commit_raise;
    reg        commit_push;
    reg [5:0]  commit_bin;
    reg [5:0]  commit_rank;
    reg [20:0] commit_data;

    always @(posedge clk) begin
        commit       <= apply;
        commit_raise <= raise;
        commit_push  <= apply && raise && head_four && !rst;
        commit_bin   <= sol_bin;
        commit_rank  <= rank_new;
        commit_data  <= data_new;
    end

    wire [4:0] commit_slot = commit_bin[4:0];

    // Readout copies {q, cnt} and {angle, hits} in block RAM, addressed a
    // cycle ahead. The word read misses the apply of the read cycle, which
    // is written a cycle later, and is undefined for the commit written in
    // the read cycle, so both are forwarded instead, the newer first, and
    // the RAMs need no collision logic. The apply's words are the commit
    // registers themselves.
    (* ram_style = "block", no_rw_check *)
    reg [5:0]  rank_ram [0:31];
    (* ram_style = "block", no_rw_check *)
    reg [20:0] data_ram [0:31];

    reg  [5:0]  rank_ram_word;
    reg  [20:0] data_ram_word;
    reg         rank_forward;
    reg         data_forward;
    reg  [5:0]  pending_rank;
    reg  [20:0] pending_data;
    reg         rank_pending;
    reg         data_pending;

    wire apply_hit  = apply && apply_slot == next_read_slot;
    wire commit_hit = commit && commit_slot == next_read_slot;

    always @(posedge clk) begin
        if (commit)
            rank_ram[commit_slot] <= commit_rank;
        if (commit && commit_raise)
            data_ram[commit_slot] <= commit_data;
        rank_ram_word <= rank_ram[next_read_slot];
        data_ram_word <= data_ram[next_read_slot];
        rank_forward  <= apply_hit;
        data_forward  <= apply_hit && raise;
        pending_rank  <= commit_rank;
        pending_data  <= commit_data;
        rank_pending  <= commit_hit;
        data_pending  <= commit_hit && commit_raise;
    end

    // Bin C-10 is cleared at phase 0 of C, at the end of phase 1 of C-1,
    // ahead of an apply to the same slot in that cycle
    wire [4:0] last_slot  = slot_before(cross_count[4:0], 2'd1);
    wire [4:0] clear_slot = {last_slot[4:3] - 2'd1, last_slot[2:0]};

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : g_valid
            always @(posedge clk) begin
                if (rst || clear)
                    bin_valid[b] <= 1'b0;
                else if (cross_phase && clear_slot == b)
                    bin_valid[b] <= 1'b0;
                else if (apply && apply_slot == b)
                    bin_valid[b] <= 1'b1;
            end
        end
    endgenerate

    // ========================================================================
    // Ghost list
    // ========================================================================

    // An entry of bin C-53 is invalidated at phase 0 of C, at the end of
    // phase 1 of C-1. Each entry's distance from the count serves both this
    // and the window. A pushed entry is at most 36 crossings old, so it is
    // never invalidated in the cycle of its push.
    reg [3:0]  ghost_valid;
    reg [23:0] ghost_bin;
    reg [47:0] ghost_hits;      // {j, parity} per layer, every layer present
    reg [1:0]  ghost_next;
    wire [23:0] ghost_age;

    wire [11:0] commit_hits = {commit_data[14:12], commit_data[10:8], commit_data[6:4], commit_data[2:0]};

    always @(posedge clk) begin
        if (rst || clear)
            ghost_next <= 2'd0;
        else if (commit_push)
            ghost_next <= ghost_next + 2'd1;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_ghost
            wire here = commit_push && ghost_next == g;

            mt_sub #(.WIDTH(6)) distance (.a(cross_count), .b(ghost_bin[6*g +: 6]), .difference(ghost_age[6*g +: 6]));

            always @(posedge clk) begin
                if (rst || clear)
                    ghost_valid[g] <= 1'b0;
                else if (here)
                    ghost_valid[g] <= 1'b1;
                else if (cross_phase && ghost_age[6*g +: 6] == 6'd52)
                    ghost_valid[g] <= 1'b0;
                if (here) begin
                    ghost_bin[6*g +: 6]    <= commit_bin;
                    ghost_hits[12*g +: 12] <= commit_hits;
                end
            end
        end
    endgenerate

    // ========================================================================
    // Readout of bins n and n+1 at C = n + 36
    // ========================================================================

    // Bin n is read in phase 1 of C-1 together with the solution applied in
    // that cycle, and bin n+1 in phase 0 of C, so one read port serves both.
    // Only the rank of an empty bin is cleared, because the vote never
    // looks at the angle or the hits of a candidate of rank zero.
    wire        read_valid  = bin_valid[read_slot];
    wire [5:0]  read_rank   = rank_forward ? commit_rank : rank_pending ? pending_rank : rank_ram_word;
    wire [20:0] read_data   = data_forward ? commit_data : data_pending ? pending_data : data_ram_word;
    wire        bypass      = apply && apply_slot == read_slot;

    // The solution applied with the read of bin n is taken from the commit
    // registers in phase 0, so the apply's comparison ends at a flag
    reg  [5:0]  early_rank;
    reg  [20:0] early_data;
    reg         early_bypass;
    reg         early_raise;

    always @(posedge clk) begin
        if (rst) begin
            early_rank   <= 6'd0;
            early_data   <= 21'd0;
            early_bypass <= 1'b0;
            early_raise  <= 1'b0;
        end else if (cross_phase) begin
            early_rank   <= read_valid ? read_rank : 6'd0;
            early_data   <= read_data;
            early_bypass <= bypass;
            early_raise  <= bypass && raise;
        end
    end

    wire [26:0] early = {early_bypass ? commit_rank : early_rank, early_raise ? commit_data : early_data};

    integer h;

    // Ghost rule for a three-layer candidate. An entry of bin m is near
    // when 0 < |m - n| <= 16 with n = C - 36, that is C - m in 20..52 and
    // not 36, which holds modulo 64 as well. An entry pushed in this cycle
    // is compared from the commit registers in place of the entry that it
    // replaces.
    function near_to;
        input [5:0] distance;
        near_to = distance >= 6'd20 && distance <= 6'd52 && distance != 6'd36;
    endfunction

    function covers;
        input [11:0] entry;
        input [15:0] candidate;
        integer layer;
        begin
            covers = 1'b1;
            for (layer = 0; layer < 4; layer = layer + 1)
                if (candidate[4*layer + 3] && entry[3*layer +: 3] != candidate[4*layer +: 3])
                    covers = 1'b0;
        end
    endfunction

    wire [5:0] commit_age;

    mt_sub #(.WIDTH(6)) commit_distance (.a(cross_count), .b(commit_bin), .difference(commit_age));

    reg ghost_match;

    always @* begin
        ghost_match = commit_push && near_to(commit_age) && covers(commit_hits, early[15:0]);
        for (h = 0; h < 4; h = h + 1)
            if (ghost_valid[h] && !(commit_push && ghost_next == h[1:0]) && near_to(ghost_age[6*h +: 6]) &&
                covers(ghost_hits[12*h +: 12], early[15:0]))
                ghost_match = 1'b1;
    end

    wire suppress = early[26:25] == 2'd1 && ghost_match;

    always @(posedge clk) begin
        if (rst) begin
            cand_n  <= 28'd0;
            cand_n1 <= 22'd0;
        end else if (!cross_phase) begin
            cand_n  <= {suppress, early};
            cand_n1 <= {read_valid ? read_rank : 6'd0, read_data[15:0]};
        end
    end

    assign ghost = !cross_phase && suppress;

    // ========================================================================
    // Simulation checks
    // ========================================================================

`ifndef SYNTHESIS
    // The count copies take the engine reset asynchronously and read zero in
    // the cycle in which it asserts, while the solution stage and the bin
    // valid bits are cleared at the next edge, so that cycle mixes the two
    // and no check looks at it. A check that takes a register of the
    // previous cycle also skips the first cycle after the reset.
    reg rst_before;

    always @(posedge clk)
        rst_before <= rst;

    // Read-during-write check of both readout RAMs. The block RAM's output
    // for a slot that was written in its read cycle is undefined on the
    // device, while the simulators return the old word, so a missing
    // forward would pass every comparison with the model unless it is
    // caught here.
    reg rank_collided;
    reg data_collided;

    always @(posedge clk) begin
        rank_collided <= commit_hit;
        data_collided <= commit_hit && commit_raise;
    end

    wire rank_used = read_valid && !(cross_phase && bypass);
    wire data_used = read_valid && !(cross_phase && bypass && raise);

    // The edge flags against the bins and the count they stand for: a
    // solution on the edge is the one in bin t - 16, and the job's flag
    // must say that the last laterality is applied after that bin is read.
    wire [5:0] edge_bin  = job_cross - 6'd16;

    wire [5:0] bin_age = cross_count - sol_bin;

    always @(posedge clk) begin
        if (!rst && applying && too_late != (bin_age >= 6'd36)) begin
            $display("bin ring: lateness %0d of bin %0d at count %0d", too_late, sol_bin, cross_count);
            $stop;
        end
        if (!rst && job_valid && kept && on_edge != (bin == edge_bin)) begin
            $display("bin ring: edge flag %0d for bin %0d of crossing %0d", on_edge, bin, job_cross);
            $stop;
        end
        if (!rst && job_valid && job_four && job_last && job_edge_late != (edge_age >= 6'd36)) begin
            $display("bin ring: late edge flag %0d at apply age %0d", job_edge_late, edge_age);
            $stop;
        end
    end

    always @(posedge clk) begin
        if (!rst && !rst_before && rank_collided && !rank_forward && !rank_pending && rank_used) begin
            $display("bin ring: readout used the rank block RAM word of slot %0d written in its read cycle", read_slot);
            $stop;
        end
        if (!rst && !rst_before && data_collided && !data_forward && !data_pending && data_used) begin
            $display("bin ring: readout used the hit block RAM word of slot %0d written in its read cycle", read_slot);
            $stop;
        end
    end
`endif

endmodule
