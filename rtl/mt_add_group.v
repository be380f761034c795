// ============================================================================
// mt_add_group.v  Independent adders sharing one carry chain
// ============================================================================

// nextpnr adds a feed-in and a feed-out cell pair to every carry chain, so
// COUNT adders of WIDTH bits are placed on one chain. Each adder gets its
// carry input from a separator bit below it that holds the carry on both
// operands, which also stops the carry coming from the adder underneath.
(* keep_hierarchy *)
module mt_add_group #(
    parameter COUNT = 2,
    parameter WIDTH = 8
) (
    input  wire [COUNT*WIDTH-1:0] a,
    input  wire [COUNT*WIDTH-1:0] b,
    input  wire [COUNT-1:0]       carry,
    output wire [COUNT*WIDTH-1:0] sum
);

    localparam STEP = WIDTH + 1;

    reg  [COUNT*STEP-1:0] wide_a;
    reg  [COUNT*STEP-1:0] wide_b;
    // The separator bits of the sum carry nothing of use
    /* verilator lint_off UNUSEDSIGNAL */
    wire [COUNT*STEP-1:0] wide_sum = wide_a + wide_b;
    /* verilator lint_on UNUSEDSIGNAL */

    integer i;

    always @* begin
        for (i = 0; i < COUNT; i = i + 1) begin
            wide_a[STEP*i +: STEP] = {a[WIDTH*i +: WIDTH], carry[i]};
            wide_b[STEP*i +: STEP] = {b[WIDTH*i +: WIDTH], carry[i]};
        end
    end

    genvar g;
    generate
        for (g = 0; g < COUNT; g = g + 1) begin : g_sum
            assign sum[WIDTH*g +: WIDTH] = wide_sum[STEP*g + 1 +: WIDTH];
        end
    endgenerate

endmodule
