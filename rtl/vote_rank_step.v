// ============================================================================
// vote_rank_step.v  One bit of a ripple rank comparison
// ============================================================================

// Kept apart so that every bit maps to one LUT. Left to itself, synthesis
// builds a five-bit comparison from seven to nine LUTs for depth.
(* keep_hierarchy *)
module vote_rank_step (
    input  wire above,
    input  wire below,
    input  wire carry,
    input  wire enable,
    output wire outranks
);

    assign outranks = enable && (above && !below || above == below && carry);

endmodule
