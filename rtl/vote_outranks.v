// ============================================================================
// vote_outranks.v  Five-bit rank comparison as a LUT ripple
// ============================================================================

// above > below, or above >= below when TIE is set, and only when enable is
// set. Four LUTs deep, one LUT per level.
module vote_outranks #(
    parameter TIE = 0
) (
    input  wire [4:0] above,
    input  wire [4:0] below,
    input  wire       enable,
    output wire       outranks
);

    wire [4:1] carry;

    vote_rank_base #(.TIE(TIE)) base (
        .above    (above[1:0]),
        .below    (below[1:0]),
        .outranks (carry[1])
    );

    vote_rank_step step_2 (.above(above[2]), .below(below[2]), .carry(carry[1]), .enable(1'b1),   .outranks(carry[2]));
    vote_rank_step step_3 (.above(above[3]), .below(below[3]), .carry(carry[2]), .enable(1'b1),   .outranks(carry[3]));
    vote_rank_step step_4 (.above(above[4]), .below(below[4]), .carry(carry[3]), .enable(enable), .outranks(carry[4]));

    assign outranks = carry[4];

endmodule
