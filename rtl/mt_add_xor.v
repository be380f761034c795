// ============================================================================
// mt_add_xor.v  Adder of bitwise XOR operands on carry cells
// ============================================================================

// Sum of a ^ a_flip and b ^ b_flip plus carry, with both XORs formed in the
// LUT4 of each carry-cell half. Synthesis builds them as LUTs of their own
// ahead of the chain, one level more on the paths from the item block RAM.
// The generate term of a half is its LUT4 with C and D low, which is
// a ^ a_flip, the right term whenever the two operands are equal.
module mt_add_xor #(
    parameter WIDTH = 12
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] a_flip,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] b_flip,
    input  wire             carry,
    output wire [WIDTH-1:0] sum
);

    localparam CELLS = (WIDTH + 1) / 2;
    localparam BITS  = 2 * CELLS;

    wire [BITS-1:0] a_bits      = {{BITS-WIDTH{1'b0}}, a};
    wire [BITS-1:0] a_flip_bits = {{BITS-WIDTH{1'b0}}, a_flip};
    wire [BITS-1:0] b_bits      = {{BITS-WIDTH{1'b0}}, b};
    wire [BITS-1:0] b_flip_bits = {{BITS-WIDTH{1'b0}}, b_flip};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [CELLS:0]  chain;
    wire [BITS-1:0] sum_bits;
    /* verilator lint_on UNUSEDSIGNAL */

    assign chain[0] = carry;

    // A ^ B ^ C ^ D
    genvar i;
    generate
        for (i = 0; i < CELLS; i = i + 1) begin : g_cell
            CCU2C #(
                .INIT0     (16'h6996),
                .INIT1     (16'h6996),
                .INJECT1_0 ("NO"),
                .INJECT1_1 ("NO")
            ) carry_cell (
                .CIN  (chain[i]),
                .A0   (a_bits[2*i]),
                .B0   (a_flip_bits[2*i]),
                .C0   (b_bits[2*i]),
                .D0   (b_flip_bits[2*i]),
                .A1   (a_bits[2*i + 1]),
                .B1   (a_flip_bits[2*i + 1]),
                .C1   (b_bits[2*i + 1]),
                .D1   (b_flip_bits[2*i + 1]),
                .S0   (sum_bits[2*i]),
                .S1   (sum_bits[2*i + 1]),
                .COUT (chain[i + 1])
            );
        end
    endgenerate

    assign sum = sum_bits[WIDTH-1:0];

endmodule
