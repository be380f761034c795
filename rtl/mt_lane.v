// ============================================================================
// mt_lane.v  One laterality of a job, issue plus 1 to 4
// ============================================================================

module mt_lane (
    input  wire        clk,

    // Issue + 1
    input  wire        valid,
    input  wire [34:0] item,          // item ROM word less its valid bit
    input  wire        four,
    input  wire [3:0]  present,
    input  wire [35:0] times,         // 4 x 9, t_l in eighths

    // Issue + 2, table addresses
    output wire [8:0]  corr_address,
    output wire [10:0] div_address,

    // Issue + 3, table words
    input  wire [9:0]  corr_data,
    input  wire [8:0]  div_data,

    // Issue + 4
    input  wire [35:0] late_times,
    input  wire [3:0]  late_present,
    input  wire [5:0]  crossing,

    output reg         kept,
    output reg         outside,
    output reg         on_edge,
    output reg  [5:0]  bin,
    output reg  [4:0]  angle,
    output reg  [4:0]  residual,
    output reg  [7:0]  start
);

    // ========================================================================
    // Issue + 1: partial residual bases, angle pair difference
    // ========================================================================

    wire [3:0] sides    = item[34:31];
    wire [3:0] c3       = item[30:27];
    wire [3:0] c0       = item[26:23];
    wire [2:0] dcode    = item[22:20];
    wire [1:0] pair_i   = item[19:18];
    wire [1:0] pair_j   = item[17:16];
    wire [3:0] wire_gap = item[15:12];
    wire       n22      = item[11];
    wire       n21      = item[10];
    wire       n12      = item[9];
    wire       n11      = item[8];
    wire [3:0] k2       = item[7:4];
    wire [3:0] k1       = item[3:0];

    // Every item satisfies c = (alpha a + beta b) s with a = (1, -2, 1, 0),
    // b = (0, 1, -2, 1), alpha = c0 s0 and beta = c3 s3, and KT follows the
    // same combination of K1 and K2. So N = alpha G1 + beta G2 with
    // G1 = s0 t0 - 2 s1 t1 + s2 t2 + K1 and G2 = s1 t1 - 2 s2 t2 + s3 t3 + K2,
    // the bases of r1 and r2. H1 = sign(alpha) G1, H2 = sign(beta) G2.
    // The item word carries the sign of every term of H1 and H2 and the
    // signed curvatures K1 / 244 and K2 / 244.
    wire n10   = c0[3];
    wire n23   = c3[3];
    wire flip1 = n11 ^ sides[1];
    wire flip2 = n22 ^ sides[2];

    wire [11:0] time0 = present[0] ? {{3{times[8]}},  times[8:0]}   : 12'd0;
    wire [11:0] time1 = present[1] ? {{3{times[17]}}, times[17:9]}  : 12'd0;
    wire [11:0] time2 = present[2] ? {{3{times[26]}}, times[26:18]} : 12'd0;
    wire [11:0] time3 = present[3] ? {{3{times[35]}}, times[35:27]} : 12'd0;

    // 244 m for a code {m < 0, m > 0, bit 3 of 244 m, abs(m) = 1} of m in
    // -2..2, as the XOR of two vectors of code bits
    function [11:0] multiple_x;
        input [3:0] code;
        multiple_x = {{3{code[3]}}, code[0], {3{code[2]}}, code[0], code[1], code[0], 2'b00};
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function [11:0] multiple_y;
        input [3:0] code;
        multiple_y = {3'b000, code[2], 3'b000, code[3], 4'b0000};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // A term with sign -1 is inverted, its +1 going to a carry input. The
    // item bits enter the carry cells directly, because the item word comes
    // late out of its block RAM. Four chains of their own, because timing
    // analysis follows the carry through a shared chain from adder to adder.
    wire [11:0] outer1, inner1, outer2, inner2;

    mt_add_xor #(.WIDTH(12)) add_outer1 (
        .a(time0), .a_flip({12{n10}}), .b(time2), .b_flip({12{n12}}),
        .carry(n10), .sum(outer1));
    mt_add_xor #(.WIDTH(12)) add_inner1 (
        .a({time1[10:0], 1'b0}), .a_flip({12{n11}}), .b(multiple_x(k1)), .b_flip(multiple_y(k1)),
        .carry(n11), .sum(inner1));
    mt_add_xor #(.WIDTH(12)) add_outer2 (
        .a(time1), .a_flip({12{n21}}), .b(time3), .b_flip({12{n23}}),
        .carry(n21), .sum(outer2));
    mt_add_xor #(.WIDTH(12)) add_inner2 (
        .a({time2[10:0], 1'b0}), .a_flip({12{n22}}), .b(multiple_x(k2)), .b_flip(multiple_y(k2)),
        .carry(n22), .sum(inner2));

    // sigma / 2 = s0 - 2 s1 + s2 with s in {0, 1}: {negative, four, two}
    function [2:0] sigma;
        input a, b, c, flip;
        reg [2:0] code;
        begin
            case ({a, b, c})
            3'b101:         code = 3'b010;
            3'b010:         code = 3'b110;
            3'b100, 3'b001: code = 3'b001;
            3'b011, 3'b110: code = 3'b101;
            default:        code = 3'b000;
            endcase
            sigma = {code[2] ^ (flip && code[1:0] != 2'b00), code[1:0]};
        end
    endfunction

    // Angle pair ordered by its side, u = t_a - t_b + XDT
    wire side = sides[pair_i];

    // Scale |c| of 0 to 4 as an odd part {0, 1} and an even part {0, 2, 4},
    // selected by {x4, x2, x1}
    function [2:0] pick;
        input [3:0] c;
        reg   [2:0] size;
        begin
            size = c[3] ? 3'd0 - c[2:0] : c[2:0];
            pick = {size == 3'd4, size == 3'd2 || size == 3'd3, size == 3'd1 || size == 3'd3};
        end
    endfunction

    reg        valid_m, four_m, carry1_m, carry2_m;
    reg [11:0] outer1_m, inner1_m, outer2_m, inner2_m;
    reg [2:0]  pick1_m, pick2_m;
    reg [2:0]  sigma1_m, sigma2_m, dcode_m;
    reg [8:0]  time_i_m, time_j_m;
    reg        side_m;
    reg [3:0]  gap_m;
    reg [1:0]  dz_m;

    always @(posedge clk) begin
        valid_m  <= valid;
        four_m   <= four;
        outer1_m <= outer1;
        inner1_m <= inner1;
        outer2_m <= outer2;
        inner2_m <= inner2;
        carry1_m <= n12;
        carry2_m <= n23;
        pick1_m  <= pick(c0);
        pick2_m  <= pick(c3);
        sigma1_m <= sigma(sides[0], sides[1], sides[2], flip1);
        sigma2_m <= sigma(sides[1], sides[2], sides[3], flip2);
        dcode_m  <= dcode;
        // pair_i < pair_j, so the pair's times are one of t0..t2 and one
        // of t1..t3
        time_i_m <= pair_i[1] ? times[26:18] : pair_i[0] ? times[17:9] : times[8:0];
        time_j_m <= pair_j[1] ? (pair_j[0] ? times[35:27] : times[26:18]) : times[17:9];
        side_m   <= side;
        gap_m    <= wire_gap;
        dz_m     <= pair_j - pair_i;
    end

    // ========================================================================
    // Issue + 2: N = |alpha| H1 + |beta| H2, table addresses
    // ========================================================================

    wire [11:0] base1, base2;
    wire [12:0] odds, evens;
    // N[0] and the low bits of u, and later of t0 + corr, are dropped by
    // the halving and the divisions by eight
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] numerator;
    wire [11:0] u;
    /* verilator lint_on UNUSEDSIGNAL */

    mt_add #(.WIDTH(12)) add_base1   (.a(outer1_m), .b(inner1_m), .carry(carry1_m), .sum(base1));
    mt_add #(.WIDTH(12)) add_base2   (.a(outer2_m), .b(inner2_m), .carry(carry2_m), .sum(base2));

    // |alpha| H1 = odd part + even part, the even part a shift of H1 by one
    // or two. The odd parts of both bases are summed on a chain whose cells
    // form their ANDs, and the even parts take one LUT a bit.
    wire [12:0] even1 = ({13{pick1_m[1]}} & {base1, 1'b0}) | ({13{pick1_m[2]}} & {base1[10:0], 2'b00});
    wire [12:0] even2 = ({13{pick2_m[1]}} & {base2, 1'b0}) | ({13{pick2_m[2]}} & {base2[10:0], 2'b00});

    mt_add_and #(.WIDTH(13)) add_odds (
        .a({base1[11], base1}), .a_mask({13{pick1_m[0]}}), .b({base2[11], base2}), .b_mask({13{pick2_m[0]}}),
        .carry(1'b0), .sum(odds));
    mt_add #(.WIDTH(13)) add_evens (.a(even1), .b(even2), .carry(1'b0), .sum(evens));
    mt_add #(.WIDTH(13)) add_numerator (.a(odds), .b(evens), .carry(1'b0), .sum(numerator));

    // The pair's times were taken at issue + 1. The side order negates
    // their difference, as an inversion with its +1 on the carry input, and
    // XDT = 122 m is half of 244 m.
    wire [9:0]  gap;
    wire [11:0] xdt_x = {{4{gap_m[3]}}, gap_m[0], {3{gap_m[2]}}, gap_m[0], gap_m[1], gap_m[0], 1'b0};
    wire [11:0] xdt_y = {4'b0000, gap_m[2], 3'b000, gap_m[3], 3'b000};

    mt_sub #(.WIDTH(10)) sub_gap (.a({time_i_m[8], time_i_m}), .b({time_j_m[8], time_j_m}), .difference(gap));
    mt_add_xor #(.WIDTH(12)) add_u (
        .a({{2{gap[9]}}, gap}), .a_flip({12{side_m}}), .b(xdt_x), .b_flip(xdt_y),
        .carry(side_m), .sum(u));

    wire [8:0] u_eighths = u[11:3];
    wire [5:0] bucket    = (!u_eighths[8] && u_eighths[7:5] != 3'b000) ? 6'd31 :
                           ( u_eighths[8] && u_eighths[7:5] != 3'b111) ? 6'd32 : u_eighths[5:0];

    assign corr_address = {four_m, dz_m, bucket};

    // D = 6 and D = 14 come from the division table, D = 2, 4 and 8 by shift
    assign div_address = {dcode_m == 3'd4, numerator[10:1]};

    // The numerator is registered whole and its checks wait for issue + 3,
    // which has only the table read to do
    reg        valid_t, four_t, tabled_t, quarter_t, eighth_t;
    reg [12:1] numerator_t;
    reg [11:0] base1_t, base2_t;
    reg [2:0]  sigma1_t, sigma2_t;

    always @(posedge clk) begin
        valid_t     <= valid_m;
        four_t      <= four_m;
        tabled_t    <= dcode_m == 3'd2 || dcode_m == 3'd4;
        quarter_t   <= dcode_m == 3'd1;
        eighth_t    <= dcode_m == 3'd3;
        numerator_t <= numerator[12:1];
        base1_t     <= base1;
        base2_t     <= base2;
        sigma1_t    <= sigma1_m;
        sigma2_t    <= sigma2_m;
    end

    // ========================================================================
    // Issue + 3: t0 and correction word registered behind the blocks
    // ========================================================================

    reg [12:0] shifted;
    always @* begin
        if (quarter_t)
            shifted = {{2{numerator_t[12]}}, numerator_t[12:2]};
        else if (eighth_t)
            shifted = {{3{numerator_t[12]}}, numerator_t[12:3]};
        else
            shifted = {numerator_t[12], numerator_t[12:1]};
    end

    wire shift_ok = shifted[12:7] == 6'd0 || shifted[12:7] == 6'h3f;

    // A table word {sign, q} holds q = floor(x/m) for the one x of its
    // address whose quotient lies in -127..15 and whose sign is sign, and
    // q = -128 where there is none.
    wire table_ok = div_data[7:0] != 8'h80 && numerator_t[12] == numerator_t[11] &&
                    div_data[8] == numerator_t[12];

    // r = H - sigma t0 with the sign of H folded into sigma
    function [12:0] step_of;
        input [2:0] code;
        input [7:0] t;
        reg   [12:0] step;
        begin
            step    = code[1] ? {{3{t[7]}}, t, 2'b00} : code[0] ? {{4{t[7]}}, t, 1'b0} : 13'd0;
            step_of = step ^ {13{~code[2]}};
        end
    endfunction

    // The steps sigma t0 of the residuals are formed here, ahead of their
    // adders in issue + 4
    wire [7:0] t0_next = tabled_t ? div_data[7:0] : shifted[7:0];

    reg        valid_r, four_r, t0_ok_r;
    reg [7:0]  t0;
    reg [9:0]  corr_r;
    reg [11:0] base1_r, base2_r;
    reg        carry1_r, carry2_r;
    reg [12:0] step1_r, step2_r;

    always @(posedge clk) begin
        valid_r  <= valid_t;
        four_r   <= four_t;
        t0       <= t0_next;
        step1_r  <= step_of(sigma1_t, t0_next);
        step2_r  <= step_of(sigma2_t, t0_next);
        t0_ok_r  <= tabled_t ? table_ok : shift_ok;
        corr_r   <= corr_data;
        base1_r  <= base1_t;
        base2_r  <= base2_t;
        carry1_r <= ~sigma1_t[2];
        carry2_r <= ~sigma2_t[2];
    end

    // ========================================================================
    // Issue + 4: range, straightness, window, bin
    // ========================================================================

    // -3 <= t_l - t0 <= T_MAX + 3 for every layer of the job. These and
    // the residuals keep chains of their own, because timing analysis
    // follows the carry through a shared chain from adder to adder.
    wire [39:0] drifts;
    reg         in_range;
    reg  [9:0]  drift;
    integer     l;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : g_drift
            mt_sub #(.WIDTH(10)) sub_drift (
                .a          ({late_times[9*d + 8], late_times[9*d +: 9]}),
                .b          ({{2{t0[7]}}, t0}),
                .difference (drifts[10*d +: 10])
            );
        end
    endgenerate

    always @* begin
        in_range = t0_ok_r;
        for (l = 0; l < 4; l = l + 1) begin
            drift = drifts[10*l +: 10];
            if (late_present[l] && !((drift[9:7] == 3'b000 && drift[6:1] != 6'h3f) ||
                                     (drift[9:2] == 8'hff && drift[1:0] != 2'b00)))
                in_range = 1'b0;
        end
    end

    wire [12:0] r1, r2;

    mt_add #(.WIDTH(13)) add_r1 (.a({base1_r[11], base1_r}), .b(step1_r), .carry(carry1_r), .sum(r1));
    mt_add #(.WIDTH(13)) add_r2 (.a({base2_r[11], base2_r}), .b(step2_r), .carry(carry2_r), .sum(r2));

    // |r| <= RB = 20, that is r[12:5] all zeros and r[4:0] <= 20, or all ones
    // and r[4:0] >= 12
    function bounded;
        input [12:0] r;
        bounded = (r[12:5] == 8'h00 && r[4:0] <= 5'd20) || (r[12:5] == 8'hff && r[4:0] >= 5'd12);
    endfunction

    wire straight = !four_r || (bounded(r1) && bounded(r2));

    // max(|r1|, |r2|) for the straightest choice, from the low six bits of
    // residuals within -20..20. A negative value has every bit above its
    // lowest one flipped, and the comparison is bitwise, to stay off the
    // carry chains.
    function [4:0] magnitude;
        input [5:0] r;
        magnitude = {r[4] ^ (r[5] && r[3:0] != 4'd0), r[3] ^ (r[5] && r[2:0] != 3'd0),
                     r[2] ^ (r[5] && r[1:0] != 2'd0), r[1] ^ (r[5] && r[0]), r[0]};
    endfunction

    function not_below;
        input [4:0] a;
        input [4:0] b;
        integer i;
        begin
            not_below = 1'b1;
            for (i = 0; i < 5; i = i + 1)
                not_below = (a[i] & ~b[i]) | (~(a[i] ^ b[i]) & not_below);
        end
    endfunction

    (* keep *) wire [4:0] m1 = magnitude(r1[5:0]);
    (* keep *) wire [4:0] m2 = magnitude(r2[5:0]);
    wire [4:0] larger = not_below(m1, m2) ? m1 : m2;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] corrected;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0] bin_next;

    mt_add #(.WIDTH(9)) add_corrected (.a({t0[7], t0}), .b({{4{corr_r[4]}}, corr_r[4:0]}), .carry(1'b0), .sum(corrected));

    wire [5:0] offset    = corrected[8:3];
    wire       window_ok = (offset[5:1] == 5'd0) || (offset[5:4] == 2'b11);

    mt_add #(.WIDTH(6)) add_bin (.a(crossing), .b(offset), .carry(1'b0), .sum(bin_next));

    always @(posedge clk) begin
        kept     <= valid_r && in_range && straight && window_ok;
        outside  <= valid_r && in_range && straight && !window_ok;
        on_edge  <= offset == 6'b110000;
        bin      <= bin_next;
        angle    <= corr_r[9:5];
        residual <= larger;
        start    <= t0;
    end

endmodule
