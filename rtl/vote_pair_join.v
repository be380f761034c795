// ============================================================================
// vote_pair_join.v  OR of the three held pair values
// ============================================================================

// Kept apart so that every bit, and its inverse when INVERT is set, is one
// LUT. Synthesis shared the OR and its inverse and put an inverter behind.
(* keep_hierarchy *)
module vote_pair_join #(
    parameter WIDTH  = 5,
    parameter INVERT = 0
) (
    input  wire [WIDTH-1:0] first,
    input  wire [WIDTH-1:0] second,
    input  wire [WIDTH-1:0] third,
    output wire [WIDTH-1:0] value
);

    assign value = INVERT ? ~(first | second | third) : first | second | third;

endmodule
