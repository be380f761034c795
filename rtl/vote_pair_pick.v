// ============================================================================
// vote_pair_pick.v  Value of the better candidate of a pair
// ============================================================================

// Kept apart so that each bit is one LUT behind the comparison
(* keep_hierarchy *)
module vote_pair_pick #(
    parameter WIDTH = 5
) (
    input  wire             low,
    input  wire [WIDTH-1:0] low_value,
    input  wire [WIDTH-1:0] high_value,
    output wire [WIDTH-1:0] value
);

    assign value = low ? low_value : high_value;

endmodule
