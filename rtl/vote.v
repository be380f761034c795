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

    // Hit nibble {present, j[1:0], parity}. The lower group's j 2,3 is the
    // upper group's j 0,1 in the same layer.
    function shares;
        input [15:0] lower;
        input [15:0] upper;
        integer l;
        begin
            shares = 1'b0;
            for (l = 0; l < 4; l = l + 1)
                if (lower[4*l+3] && upper[4*l+3] && lower[4*l+2] && !upper[4*l+2] &&
                    lower[4*l+1] == upper[4*l+1] && lower[4*l] == upper[4*l])
                    shares = 1'b1;
        end
    endfunction

    // Rank a above rank b, or equal to it when tie is set. Written out bit by
    // bit so that it maps to LUTs rather than to a carry chain.
    function outranks;
        input [5:0] a;
        input [5:0] b;
        input       tie;
        integer i;
        begin
            outranks = tie;
            for (i = 0; i < 6; i = i + 1)
                outranks = (a[i] & ~b[i]) | (~(a[i] ^ b[i]) & outranks);
        end
    endfunction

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

    reg cross_phase;

    always @(posedge clk or posedge rst) begin
        if (rst)
            cross_phase <= 1'b0;
        else
            cross_phase <= phase_next;
    end

    // ========================================================================
    // Input registers, phase 1 of crossing n+36
    // ========================================================================

    // The candidates come from every part of the device, so they are
    // registered before any logic. The vote then ends in phase 0 of n+38,
    // one cycle before the transmitter takes the primitive.
    reg [24*28-1:0] cand_r;
    reg [24*22-1:0] cand1_r;

    always @(posedge clk) begin
        if (rst) begin
            cand_r  <= {24*28{1'b0}};
            cand1_r <= {24*22{1'b0}};
        end else if (cross_phase) begin
            cand_r  <= cand_n;
            cand1_r <= cand_n1;
        end
    end

    // ========================================================================
    // Candidate fields
    // ========================================================================

    wire [23:0]      ghost;
    wire [24*6-1:0]  rank_n;
    wire [24*5-1:0]  angle_n;
    wire [24*16-1:0] hits_n;
    wire [24*6-1:0]  rank_n1;
    wire [24*16-1:0] hits_n1;

    // Bin n of the previous crossing is this crossing's bin n-1
    reg  [24*6-1:0]  rank_p;
    reg  [24*16-1:0] hits_p;

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_fields
            assign ghost[g]            = cand_r[28*g + 27];
            assign rank_n[6*g +: 6]    = cand_r[28*g + 21 +: 6];
            assign angle_n[5*g +: 5]   = cand_r[28*g + 16 +: 5];
            assign hits_n[16*g +: 16]  = cand_r[28*g +: 16];
            assign rank_n1[6*g +: 6]   = cand1_r[22*g + 16 +: 6];
            assign hits_n1[16*g +: 16] = cand1_r[22*g +: 16];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            rank_p <= {24*6{1'b0}};
            hits_p <= {24*16{1'b0}};
        end else if (cross_phase) begin
            rank_p <= rank_n;
            hits_p <= hits_n;
        end
    end

    // ========================================================================
    // Stage 1: duplicate removal, phase 0 of crossing n+37
    // ========================================================================

    reg [24*6-1:0] key1;
    reg [24*5-1:0] angle1;
    reg [23:0]     dropped;

    generate
        for (g = 0; g < 24; g = g + 1) begin : g_drop
            wire [5:0]  rank  = rank_n[6*g +: 6];
            wire [15:0] hits  = hits_n[16*g +: 16];
            wire        own   = outranks(rank_p[6*g +: 6], rank, 1'b1) ||
                                outranks(rank_n1[6*g +: 6], rank, 1'b0);
            wire        upper;
            wire        lower;

            if (g < 23) begin : g_upper
                localparam integer H = g + 1;
                assign upper = (shares(hits, hits_p[16*H +: 16])  && outranks(rank_p[6*H +: 6],  rank, 1'b1)) ||
                               (shares(hits, hits_n[16*H +: 16])  && outranks(rank_n[6*H +: 6],  rank, ghost[H])) ||
                               (shares(hits, hits_n1[16*H +: 16]) && outranks(rank_n1[6*H +: 6], rank, 1'b0));
            end else begin : g_no_upper
                assign upper = 1'b0;
            end

            if (g > 0) begin : g_lower
                localparam integer H = g - 1;
                assign lower = (shares(hits_p[16*H +: 16], hits)  && outranks(rank_p[6*H +: 6],  rank, 1'b1)) ||
                               (shares(hits_n[16*H +: 16], hits)  && outranks(rank_n[6*H +: 6],  rank, 1'b1)) ||
                               (shares(hits_n1[16*H +: 16], hits) && outranks(rank_n1[6*H +: 6], rank, 1'b0));
            end else begin : g_no_lower
                assign lower = 1'b0;
            end

            wire survive = (rank != 6'd0) && !ghost[g] && !own && !upper && !lower;

            always @(posedge clk) begin
                if (rst) begin
                    key1[6*g +: 6] <= 6'd0;
                    dropped[g]     <= 1'b0;
                end else if (!cross_phase) begin
                    key1[6*g +: 6] <= survive ? rank : 6'd0;
                    dropped[g]     <= (rank != 6'd0) && !ghost[g] && (own || upper || lower);
                end
                if (!cross_phase)
                    angle1[5*g +: 5] <= angle_n[5*g +: 5];
            end
        end
    endgenerate

    // ========================================================================
    // Stage 2: best of each four groups, phase 1 of crossing n+37
    // ========================================================================

    // Keys are zero for dropped candidates, so ties go to the lower group
    // and an all-zero result means no primitive.
    reg [6*6-1:0] key2;
    reg [6*5-1:0] angle2;
    reg [6*5-1:0] group2;
    reg [6*3-1:0] links2;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : g_quad
            wire [5:0] k0 = key1[6*(4*b)     +: 6];
            wire [5:0] k1 = key1[6*(4*b + 1) +: 6];
            wire [5:0] k2 = key1[6*(4*b + 2) +: 6];
            wire [5:0] k3 = key1[6*(4*b + 3) +: 6];
            wire ge01 = k0 >= k1;
            wire ge02 = k0 >= k2;
            wire ge03 = k0 >= k3;
            wire ge12 = k1 >= k2;
            wire ge13 = k1 >= k3;
            wire ge23 = k2 >= k3;
            wire win0 = ge01 & ge02 & ge03;
            wire win1 = ~ge01 & ge12 & ge13;
            wire win2 = ~ge02 & ~ge12 & ge23;

            reg [1:0] pick;
            reg [5:0] key;
            reg [4:0] angle;

            always @(*) begin
                if (win0)
                    pick = 2'd0;
                else if (win1)
                    pick = 2'd1;
                else if (win2)
                    pick = 2'd2;
                else
                    pick = 2'd3;
                case (pick)
                    2'd0:    begin key = k0; angle = angle1[5*(4*b)     +: 5]; end
                    2'd1:    begin key = k1; angle = angle1[5*(4*b + 1) +: 5]; end
                    2'd2:    begin key = k2; angle = angle1[5*(4*b + 2) +: 5]; end
                    default: begin key = k3; angle = angle1[5*(4*b + 3) +: 5]; end
                endcase
            end

            localparam integer BASE = 4 * b;

            always @(posedge clk) begin
                if (rst)
                    key2[6*b +: 6] <= 6'd0;
                else if (cross_phase)
                    key2[6*b +: 6] <= key;
                if (cross_phase) begin
                    angle2[5*b +: 5] <= angle;
                    group2[5*b +: 5] <= BASE[4:0] + {3'd0, pick};
                    links2[3*b +: 3] <= links_of(BASE[4:0] + {3'd0, pick});
                end
            end
        end
    endgenerate

    // ========================================================================
    // Stage 3: best of six, phase 0 of crossing n+38
    // ========================================================================

    reg  [5:0]  win;
    reg  [5:0]  key3;
    reg  [4:0]  angle3;
    reg  [4:0]  group3;
    reg  [2:0]  links3;
    integer x;
    integer y;

    always @(*) begin
        for (x = 0; x < 6; x = x + 1) begin
            win[x] = 1'b1;
            for (y = 0; y < 6; y = y + 1) begin
                if (y < x && outranks(key2[6*y +: 6], key2[6*x +: 6], 1'b1))
                    win[x] = 1'b0;
                if (y > x && outranks(key2[6*y +: 6], key2[6*x +: 6], 1'b0))
                    win[x] = 1'b0;
            end
        end

        key3   = 6'd0;
        angle3 = 5'd0;
        group3 = 5'd0;
        links3 = 3'd0;
        for (x = 0; x < 6; x = x + 1)
            if (win[x]) begin
                key3   = key3   | key2[6*x +: 6];
                angle3 = angle3 | angle2[5*x +: 5];
                group3 = group3 | group2[5*x +: 5];
                links3 = links3 | links2[3*x +: 3];
            end
    end

    wire found = key3 != 6'd0;

    always @(posedge clk) begin
        if (rst) begin
            prim_quality <= 2'd0;
            prim_count   <= 4'd0;
            prim_group   <= 5'd0;
            prim_angle   <= 5'd0;
            prim_links   <= 3'd0;
        end else if (!cross_phase) begin
            prim_quality <= key3[5:4];
            prim_count   <= key3[3:0];
            prim_group   <= found ? group3 : 5'd0;
            prim_angle   <= found ? angle3 : 5'd0;
            prim_links   <= found ? links3 : 3'd0;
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
            ev_strobe     <= cross_phase;
            ev_duplicates <= cross_phase ? drop_count : 5'd0;
        end
    end

endmodule
