// ============================================================================
// vote_rank_base.v  Lowest two bits of a ripple rank comparison
// ============================================================================

(* keep_hierarchy *)
module vote_rank_base #(
    parameter TIE = 0
) (
    input  wire [1:0] above,
    input  wire [1:0] below,
    output wire       outranks
);

    assign outranks = TIE ? above >= below : above > below;

endmodule
