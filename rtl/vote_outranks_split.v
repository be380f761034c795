// ============================================================================
// vote_outranks_split.v  Five-bit rank comparison in three LUT levels
// ============================================================================

// above > below, or above >= below when TIE is set. The top two bits and the
// low three are compared side by side and joined in a third LUT, which costs
// one LUT more than the ripple of vote_outranks.
module vote_outranks_split #(
    parameter TIE = 0
) (
    input  wire [4:0] above,
    input  wire [4:0] below,
    output wire       outranks
);

    wire low_base;
    wire low;
    wire high_above;
    wire high_at_least;

    // Low three bits
    vote_rank_base #(.TIE(TIE)) base (
        .above    (above[1:0]),
        .below    (below[1:0]),
        .outranks (low_base)
    );

    vote_rank_step step (.above(above[2]), .below(below[2]), .carry(low_base), .enable(1'b1), .outranks(low));

    // Top two bits
    vote_rank_base #(.TIE(0)) high (
        .above    (above[4:3]),
        .below    (below[4:3]),
        .outranks (high_above)
    );

    vote_rank_base #(.TIE(1)) high_tie (
        .above    (above[4:3]),
        .below    (below[4:3]),
        .outranks (high_at_least)
    );

    vote_rank_join combine (
        .high_above    (high_above),
        .high_at_least (high_at_least),
        .low_outranks  (low),
        .outranks      (outranks)
    );

endmodule
