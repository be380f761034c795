// ============================================================================
// vote_yield_any.v  Four-input OR of yield terms
// ============================================================================

// Kept apart so that synthesis leaves the yield terms as a two-level tree
// behind the tests. Left to itself, it built a chain of four LUTs.
(* keep_hierarchy *)
module vote_yield_any (
    input  wire [3:0] terms,
    output wire       any
);

    assign any = |terms;

endmodule
