// ============================================================================
// vote_share_match.v  Same cell and parity in one layer
// ============================================================================

// Kept apart so that the side flags of a shared-cell test enter one LUT
// below the comparison of j[0] and parity, and not in front of it.
(* keep_hierarchy *)
module vote_share_match (
    input  wire [1:0] lower,
    input  wire [1:0] upper,
    output wire       match
);

    assign match = lower == upper;

endmodule
