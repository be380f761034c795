// ============================================================================
// mt_sub_choice.v  Two-way choice less a value less one on carry cells
// ============================================================================

// {0, select ? a : b} - c - 1, computed as the choice plus {1, ~c}, with the
// choice and the inversion formed in the LUT4 of each carry-cell half
// instead of in LUTs of their own ahead of the chain. The generate term of
// a half is its LUT4 with C and D low, which is ~c, the right term whenever
// the two operands are equal.
module mt_sub_choice #(
    parameter WIDTH = 14
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             select,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH:0]   difference
);

    localparam CELLS = (WIDTH + 2) / 2;
    localparam BITS  = 2 * CELLS;

    wire [BITS-1:0] a_bits = {{BITS-WIDTH{1'b0}}, a};
    wire [BITS-1:0] b_bits = {{BITS-WIDTH{1'b0}}, b};
    wire [BITS-1:0] c_bits = {{BITS-WIDTH{1'b0}}, c};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [CELLS:0]  chain;
    wire [BITS-1:0] sum_bits;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain[0] = 1'b0;

    // (B ? C : D) ^ ~A
    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : g_cell
            CCU2C #(
                .INIT0     (16'hA695),
                .INIT1     (16'hA695),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) carry_cell (
                .CIN  (chain[i]),
                .A0   (c_bits[2*i]),
                .B0   (select),
                .C0   (a_bits[2*i]),
                .D0   (b_bits[2*i]),
                .A1   (c_bits[2*i + 1]),
                .B1   (select),
                .C1   (a_bits[2*i + 1]),
                .D1   (b_bits[2*i + 1]),
                .S0   (sum_bits[2*i]),
                .S1   (sum_bits[2*i + 1]),
                .COUT (chain[i + 1])
            );
        end
    endgenerate

    assign difference = sum_bits[WIDTH:0];

endmodule
