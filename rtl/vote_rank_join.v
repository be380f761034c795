// ============================================================================
// vote_rank_join.v  Upper and lower parts of a split rank comparison
// ============================================================================

(* keep_hierarchy *)
module vote_rank_join (
    input  wire high_above,
    input  wire high_at_least,
    input  wire low_outranks,
    output wire outranks
);

    assign outranks = high_above || high_at_least && low_outranks;

endmodule
