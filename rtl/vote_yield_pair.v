// ============================================================================
// vote_yield_pair.v  Two neighbour terms of a candidate's yield
// ============================================================================

// Each term is a shared-cell test and a rank comparison. With INVERT set the
// second comparison is taken inverted, for the bin n pair seen from its
// upper group.
(* keep_hierarchy *)
module vote_yield_pair #(
    parameter INVERT = 0
) (
    input  wire first_share,
    input  wire first_above,
    input  wire second_share,
    input  wire second_above,
    output wire yields
);

    assign yields = first_share && first_above || second_share && (INVERT ? !second_above : second_above);

endmodule
