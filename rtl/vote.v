// ============================================================================
// vote.v  Coincidence vote over the group engines
// ============================================================================

module vote (
    input  wire              clk,
    input  wire              rst,
    input  wire              phase_next,

    input  wire [24*28-1:0]  cand_n,
    input  wire [24*22-1:0]  cand_n1,

    output reg  [1:0]        prim_quality,
    output reg  [4:0]        prim_group,
    output reg  [4:0]        prim_angle,
    output reg  [3:0]        prim_count,
    output reg  [2:0]        prim_links,

    output reg               ev_strobe,
    output reg  [4:0]        ev_duplicates
);

    function [2:0] links_of;
        input [4:0] group;
        begin
            if (group <= 5'd6)
                links_of = 3'b001;
            else if (group <= 5'd8)
                links_of = 3'b011;
            else if (group <= 5'd14)
                links_of = 3'b010;
            else if (group <= 5'd16)
                links_of = 3'b110;
            else
                links_of = 3'b100;
        end
    endfunction

    // ========================================================================
    // Own copy of the crossing phase
    // ========================================================================

    // One copy for the input registers, one for stage 1 and one for stages
    // 2 and 3, each in a kept module, because a single phase flip-flop with
    // some 2,000 loads was placed beside its source across the device
    wire cross_phase;
    wire stage1_phase;
    wire final_phase;

    copy_register input_copy  (.clk(clk), .rst(rst), .d(phase_next), .q(cross_phase));
    copy_register stage1_copy (.clk(clk), .rst(rst), .d(phase_next), .q(stage1_phase));
    copy_register final_copy  (.clk(clk), .rst(rst), .d(phase_next), .q(final_phase));

    // ========================================================================
    // Input registers, phase 1 of crossing n+36
    // ========================================================================

    // The candidates come from every part of the device, so they are
    // registered before any logic. The vote then ends in phase 0 of n+38,
    // one cycle before the transmitter takes the primitive.

    // A rank (q, cnt) is kept as {q[1], cnt}. An engine gives q = 0 only with
    // cnt = 0 and never gives q = 3, so the five bits keep the order of the
    // six and zero still means an empty bin.
    reg [23:0]      ghost;
    reg [24*5-1:0]  rank_n;
    reg [24*5-1:0]  angle_n;
    reg [24*16-1:0] hits_n;
    reg [24*5-1:0]  rank_n1;
    reg [24*16-1:0] hits_n1;

    // Bin n of the previous crossing is this crossing's bin n-1
    reg [24*5-1:0]  rank_p;
    reg [24*16-1:0] hits_p;

    integer c;

    always @(posedge clk) begin
        if (rst) begin
            ghost   <= 24'd0;
            rank_n  <= {24*5{1'b0}};
            angle_n <= {24*5{1'b0}};
            hits_n  <= {24*16{1'b0}};
            rank_n1 <= {24*5{1'b0}};
            hits_n1 <= {24*16{1'b0}};
            rank_p  <= {24*5{1'b0}};
            hits_p  <= {24*16{1'b0}};
        end else if (cross_phase) begin
            for (c = 0; c < 24; c = c + 1) begin
                ghost[c]            <= cand_n[28*c + 27];
                rank_n[5*c +: 5]    <= {cand_n[28*c + 26], cand_n[28*c + 21 +: 4]};
                angle_n[5*c +: 5]   <= cand_n[28*c + 16 +: 5];
                hits_n[16*c +: 16]  <= cand_n[28*c +: 16];
                rank_n1[5*c +: 5]   <= {cand_n1[22*c + 21], cand_n1[22*c + 16 +: 4]};
                hits_n1[16*c +: 16] <= cand_n1[22*c +: 16];
            end
            rank_p <= rank_n;
            hits_p <= hits_n;
        end
    end

    // ========================================================================
    // Stage 1: duplicate removal, phase 0 of crossing n+37
    // ========================================================================

    // Every yield term is a shared-cell test and a rank comparison, each
    // three LUTs deep, so a term pair takes the fourth LUT and the key reset
    // the fifth.

    // Bin n per layer, a flag for a hit in cells j 2 or 3 as the lower side
    // of pair g, one for cells j 0 or 1 as the upper side of pair g-1, and
    // {j[0], parity}
    wire [23*4-1:0] lower_valid;
    wire [23*4-1:0] upper_valid;
    wire [24*8-1:0] cell_key;

    genvar g;
    genvar l;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_flags
            for (l = 0; l < 4; l = l + 1) begin : g_layer
                if (g < 23) begin : g_lower_side
                    assign lower_valid[4*g + l] = hits_n[16*g + 4*l + 3] && hits_n[16*g + 4*l + 2];
                end
                if (g > 0) begin : g_upper_side
                    assign upper_valid[4*(g - 1) + l] = hits_n[16*g + 4*l + 3] && !hits_n[16*g + 4*l + 2];
                end
                assign cell_key[8*g + 2*l +: 2] = hits_n[16*g + 4*l +: 2];
            end
        end
    endgenerate

    // Pair of groups g and g+1 in bin n. One comparison serves both sides.
    // Group g yields when g+1 outranks it, with a ghost of g+1 winning the
    // tie, and g+1 yields otherwise. The ghost term matters only when g+1 is
    // a ghost, which never survives.
    wire [22:0] pair_share;
    wire [22:0] pair_upper;

    generate
        for (g = 0; g < 23; g = g + 1) begin : g_pair
            wire [4:0] upper = rank_n[5*(g + 1) +: 5];
            wire [4:0] lower = rank_n[5*g +: 5];
            wire       low_base;
            wire       low_above;
            wire       low_at_least;
            wire       low;
            wire       high_above;
            wire       high_at_least;

            vote_share_lower share (
                .lower_valid (lower_valid[4*g +: 4]),
                .lower_key   (cell_key[8*g +: 8]),
                .upper       (hits_n[16*(g + 1) +: 16]),
                .shares      (pair_share[g])
            );

            // Low three bits with the ghost as the tie
            vote_rank_step step_0 (.above(upper[0]), .below(lower[0]), .carry(ghost[g + 1]), .enable(1'b1), .outranks(low_base));

            vote_rank_base #(.TIE(0)) middle      (.above(upper[2:1]), .below(lower[2:1]), .outranks(low_above));
            vote_rank_base #(.TIE(1)) middle_tie  (.above(upper[2:1]), .below(lower[2:1]), .outranks(low_at_least));
            vote_rank_join            low_join    (.high_above(low_above), .high_at_least(low_at_least),
                                                   .low_outranks(low_base), .outranks(low));

            // Top two bits
            vote_rank_base #(.TIE(0)) high        (.above(upper[4:3]), .below(lower[4:3]), .outranks(high_above));
            vote_rank_base #(.TIE(1)) high_tie    (.above(upper[4:3]), .below(lower[4:3]), .outranks(high_at_least));
            vote_rank_join            high_join   (.high_above(high_above), .high_at_least(high_at_least),
                                                   .low_outranks(low), .outranks(pair_upper[g]));
        end
    endgenerate

    reg [24*5-1:0] key1;
    reg [24*5-1:0] angle1;
    reg [23:0]     dropped;

    generate
        for (g = 0; g < 24; g = g + 1) begin : g_drop
            wire [4:0] rank = rank_n[5*g +: 5];
            wire       earlier;
            wire       later;
            wire       upper;
            wire       lower;
            wire       pair;

            // Own bins n-1 and n+1
            vote_outranks_split #(.TIE(1)) own_p  (.above(rank_p[5*g +: 5]),  .below(rank), .outranks(earlier));
            vote_outranks_split #(.TIE(0)) own_n1 (.above(rank_n1[5*g +: 5]), .below(rank), .outranks(later));

            // Upper neighbour in bins n-1 and n+1
            if (g < 23) begin : g_upper
                localparam integer H = g + 1;
                wire share_p;
                wire share_n1;
                wire above_p;
                wire above_n1;

                vote_share_lower upper_p  (.lower_valid(lower_valid[4*g +: 4]), .lower_key(cell_key[8*g +: 8]),
                                           .upper(hits_p[16*H +: 16]), .shares(share_p));
                vote_share_lower upper_n1 (.lower_valid(lower_valid[4*g +: 4]), .lower_key(cell_key[8*g +: 8]),
                                           .upper(hits_n1[16*H +: 16]), .shares(share_n1));

                vote_outranks_split #(.TIE(1)) rank_up_p  (.above(rank_p[5*H +: 5]),  .below(rank), .outranks(above_p));
                vote_outranks_split #(.TIE(0)) rank_up_n1 (.above(rank_n1[5*H +: 5]), .below(rank), .outranks(above_n1));

                vote_yield_pair terms (.first_share(share_p), .first_above(above_p),
                                       .second_share(share_n1), .second_above(above_n1), .yields(upper));
            end else begin : g_no_upper
                assign upper = 1'b0;
            end

            // Lower neighbour in bins n-1 and n+1
            if (g > 0) begin : g_lower
                localparam integer H = g - 1;
                wire share_p;
                wire share_n1;
                wire above_p;
                wire above_n1;

                vote_share_upper lower_p  (.lower(hits_p[16*H +: 16]), .upper_valid(upper_valid[4*H +: 4]),
                                           .upper_key(cell_key[8*g +: 8]), .shares(share_p));
                vote_share_upper lower_n1 (.lower(hits_n1[16*H +: 16]), .upper_valid(upper_valid[4*H +: 4]),
                                           .upper_key(cell_key[8*g +: 8]), .shares(share_n1));

                vote_outranks_split #(.TIE(1)) rank_low_p  (.above(rank_p[5*H +: 5]),  .below(rank), .outranks(above_p));
                vote_outranks_split #(.TIE(0)) rank_low_n1 (.above(rank_n1[5*H +: 5]), .below(rank), .outranks(above_n1));

                vote_yield_pair terms (.first_share(share_p), .first_above(above_p),
                                       .second_share(share_n1), .second_above(above_n1), .yields(lower));
            end else begin : g_no_lower
                assign lower = 1'b0;
            end

            // Both neighbours in bin n
            if (g == 0) begin : g_pair_first
                vote_yield_pair terms (.first_share(pair_share[g]), .first_above(pair_upper[g]),
                                       .second_share(1'b0), .second_above(1'b0), .yields(pair));
            end else if (g == 23) begin : g_pair_last
                vote_yield_pair #(.INVERT(1)) terms (.first_share(1'b0), .first_above(1'b0),
                                                     .second_share(pair_share[g - 1]), .second_above(pair_upper[g - 1]),
                                                     .yields(pair));
            end else begin : g_pair_both
                vote_yield_pair #(.INVERT(1)) terms (.first_share(pair_share[g]), .first_above(pair_upper[g]),
                                                     .second_share(pair_share[g - 1]), .second_above(pair_upper[g - 1]),
                                                     .yields(pair));
            end

            // A losing key is cleared through the flip-flops' own reset, which
            // takes precedence over their enable, so the key needs no gate.
            // The reset is not gated by the phase, to save a LUT level. In
            // phase 1 it repeats the clear of the phase 0 before, because the
            // input registers have not moved since. Only a third phase 1 in a
            // row could read a key cleared from newer inputs, and the timing
            // decoder gives at most two, at its lock (checked below).
            wire own;
            wire clear;

            vote_yield_any own_any   (.terms({rst, ghost[g], earlier, later}), .any(own));
            vote_yield_any clear_any (.terms({upper, lower, pair, own}), .any(clear));

            // The flag takes the key reset as its input. Its own reset takes
            // out a ghost and a zero rank, so of the reset's terms only the
            // yield terms are left.
            wire drop_clear = rst || !stage1_phase && (ghost[g] || rank == 5'd0);

            always @(posedge clk) begin
                if (clear)
                    key1[5*g +: 5] <= 5'd0;
                else if (!stage1_phase)
                    key1[5*g +: 5] <= rank;
                if (drop_clear)
                    dropped[g] <= 1'b0;
                else if (!stage1_phase)
                    dropped[g] <= clear;
                if (!stage1_phase)
                    angle1[5*g +: 5] <= angle_n[5*g +: 5];
            end
        end
    endgenerate

    // ========================================================================
    // Stage 2: best of each four groups, phase 1 of crossing n+37
    // ========================================================================

    // Keys are zero for dropped candidates, so ties go to the lower group
    // and an all-zero result means no primitive. The comparisons are three
    // LUTs deep. The better of each pair {0, 1} and {2, 3} is chosen beside
    // the test for which pair leads, so a quad is five LUTs deep.
    reg [6*5-1:0] key2;
    reg [6*5-1:0] angle2;
    reg [6*2-1:0] pick2;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : g_quad
            wire [4:0] k0 = key1[5*(4*b)     +: 5];
            wire [4:0] k1 = key1[5*(4*b + 1) +: 5];
            wire [4:0] k2 = key1[5*(4*b + 2) +: 5];
            wire [4:0] k3 = key1[5*(4*b + 3) +: 5];
            wire ge01;
            wire ge02;
            wire ge03;
            wire ge12;
            wire ge13;
            wire ge23;

            vote_outranks_split #(.TIE(1)) cmp01 (.above(k0), .below(k1), .outranks(ge01));
            vote_outranks_split #(.TIE(1)) cmp02 (.above(k0), .below(k2), .outranks(ge02));
            vote_outranks_split #(.TIE(1)) cmp03 (.above(k0), .below(k3), .outranks(ge03));
            vote_outranks_split #(.TIE(1)) cmp12 (.above(k1), .below(k2), .outranks(ge12));
            vote_outranks_split #(.TIE(1)) cmp13 (.above(k1), .below(k3), .outranks(ge13));
            vote_outranks_split #(.TIE(1)) cmp23 (.above(k2), .below(k3), .outranks(ge23));

            // Pair {0, 1} leads when one of it outranks both of {2, 3}
            wire       first = ge02 && ge03 || ge12 && ge13;

            // Better of each pair
            wire [9:0] first_pair;
            wire [9:0] second_pair;

            vote_pair_pick #(.WIDTH(10)) pick_first (
                .low        (ge01),
                .low_value  ({k0, angle1[5*(4*b) +: 5]}),
                .high_value ({k1, angle1[5*(4*b + 1) +: 5]}),
                .value      (first_pair)
            );

            vote_pair_pick #(.WIDTH(10)) pick_second (
                .low        (ge23),
                .low_value  ({k2, angle1[5*(4*b + 2) +: 5]}),
                .high_value ({k3, angle1[5*(4*b + 3) +: 5]}),
                .value      (second_pair)
            );

            always @(posedge clk) begin
                if (rst)
                    key2[5*b +: 5] <= 5'd0;
                else if (final_phase)
                    key2[5*b +: 5] <= first ? first_pair[9:5] : second_pair[9:5];
                if (final_phase) begin
                    angle2[5*b +: 5] <= first ? first_pair[4:0] : second_pair[4:0];
                    pick2[2*b +: 2]  <= first ? {1'b0, !ge01} : {1'b1, !ge23};
                end
            end
        end
    endgenerate

    // ========================================================================
    // Stage 3: best of six, phase 0 of crossing n+38
    // ========================================================================

    // ahead[x][y] is set when quad x outranks quad y, with the tie going to
    // the lower quad. One comparison per pair of quads serves both.
    wire [5:0] ahead [0:5];

    genvar x;
    genvar y;
    generate
        for (x = 0; x < 6; x = x + 1) begin : g_row
            for (y = 0; y < 6; y = y + 1) begin : g_column
                if (y > x) begin : g_compare
                    vote_outranks_split #(.TIE(1)) compare (
                        .above    (key2[5*x +: 5]),
                        .below    (key2[5*y +: 5]),
                        .outranks (ahead[x][y])
                    );
                end else if (y < x) begin : g_mirror
                    assign ahead[x][y] = !ahead[y][x];
                end else begin : g_none
                    assign ahead[x][y] = 1'b0;
                end
            end
        end
    endgenerate

    // The quads go in pairs {0, 1}, {2, 3} and {4, 5}. A quad that outranks
    // the four outside its pair makes its pair hold the winner, and the pair
    // then gives the better of its two. Exactly one pair holds it, so the
    // held values are ORed. The choice within a pair and the test of the pair
    // are side by side, which keeps the stage six LUTs deep.
    wire [5:0]  leads;
    wire [16:0] held [0:2];

    generate
        for (x = 0; x < 6; x = x + 1) begin : g_lead
            wire [5:0] outside = ahead[x] | 6'b000011 << 2*(x/2);

            assign leads[x] = &outside;
        end

        for (x = 0; x < 6; x = x + 2) begin : g_pairs
            localparam [2:0] LOW  = x;
            localparam [2:0] HIGH = x + 1;

            wire [1:0]  pick_low  = pick2[2*x +: 2];
            wire [1:0]  pick_high = pick2[2*(x + 1) +: 2];
            wire [14:0] better;

            vote_pair_pick #(.WIDTH(15)) pick (
                .low        (ahead[x][x + 1]),
                .low_value  ({key2[5*x +: 5], angle2[5*x +: 5], pick_low, links_of({LOW, pick_low})}),
                .high_value ({key2[5*(x + 1) +: 5], angle2[5*(x + 1) +: 5], pick_high, links_of({HIGH, pick_high})}),
                .value      (better)
            );

            // Two more bits for the group, set for the upper quad of the pair
            // and for the pair itself
            vote_pair_hold #(.WIDTH(17)) hold (
                .low_leads  (leads[x]),
                .high_leads (leads[x + 1]),
                .value      ({better, ahead[x + 1][x], 1'b1}),
                .held       (held[x/2])
            );
        end
    endgenerate

    wire [16:1] chosen;
    wire        low_quality;

    vote_pair_join #(.WIDTH(16)) join_all (.first(held[0][16:1]), .second(held[1][16:1]), .third(held[2][16:1]),
                                           .value(chosen));

    // The low quality bit is its own inverted join to avoid an inverter
    // behind the join
    vote_pair_join #(.WIDTH(1), .INVERT(1)) join_quality (
        .first  (held[0][16]),
        .second (held[1][16]),
        .third  (held[2][16]),
        .value  (low_quality)
    );

    wire [4:0]  key3   = chosen[16:12];
    wire [4:0]  angle3 = chosen[11:7];
    wire [4:0]  group3 = {held[2][0], held[1][0], chosen[1], chosen[6:5]};
    wire [2:0]  links3 = chosen[4:2];

    // Any quad key set means a primitive. Taken from the quad keys rather
    // than from the chosen one, to keep the output reset off the end of the
    // choice.
    wire none = rst || !final_phase && key2 == {6*5{1'b0}};

    always @(posedge clk) begin
        if (none) begin
            prim_quality <= 2'd0;
            prim_count   <= 4'd0;
            prim_group   <= 5'd0;
            prim_angle   <= 5'd0;
            prim_links   <= 3'd0;
        end else if (!final_phase) begin
            prim_quality <= {key3[4], low_quality};
            prim_count   <= key3[3:0];
            prim_group   <= group3;
            prim_angle   <= angle3;
            prim_links   <= links3;
        end
    end

    // ========================================================================
    // Counter events
    // ========================================================================

    // The duplicates of crossing n leave in phase 0 of n+38 with the strobe
    reg [4:0] drop_count;
    integer   d;

    always @(*) begin
        drop_count = 5'd0;
        for (d = 0; d < 24; d = d + 1)
            drop_count = drop_count + {4'd0, dropped[d]};
    end

    always @(posedge clk) begin
        if (rst) begin
            ev_strobe     <= 1'b0;
            ev_duplicates <= 5'd0;
        end else begin
            ev_strobe     <= final_phase;
            ev_duplicates <= final_phase ? drop_count : 5'd0;
        end
    end

    // ========================================================================
    // Simulation checks
    // ========================================================================

`ifndef SYNTHESIS
    // The short rank holds only for the ranks that an engine can give
    function legal;
        input [5:0] rank;
        begin
            legal = rank[5:4] != 2'd3 && (rank[5:4] == 2'd0) == (rank[3:0] == 4'd0);
        end
    endfunction

    integer t;
    reg [1:0] phase_run;

    always @(posedge clk) begin
        if (rst)
            phase_run <= 2'd0;
        else
            phase_run <= {phase_run[0], cross_phase};
        if (!rst && cross_phase && phase_run == 2'b11) begin
            $display("vote: crossing phase 1 in three cycles in a row, the stage 1 keys may be read after a clear");
            $stop;
        end
        if (!rst && cross_phase)
            for (t = 0; t < 24; t = t + 1)
                if (!legal(cand_n[28*t + 21 +: 6]) || !legal(cand_n1[22*t + 16 +: 6])) begin
                    $display("vote: group %0d gives rank %h in bin n and %h in bin n+1, outside the engine's range",
                             t, cand_n[28*t + 21 +: 6], cand_n1[22*t + 16 +: 6]);
                    $stop;
                end
    end
`endif

endmodule
