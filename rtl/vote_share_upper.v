// ============================================================================
// vote_share_upper.v  Shared-cell hit test with the upper side predecoded
// ============================================================================

// The upper candidate comes as a flag per layer for a hit in cells j 0 or 1,
// and its {j[0], parity}. The lower candidate is the raw hit nibbles.
module vote_share_upper (
    input  wire [15:0] lower,
    input  wire [3:0]  upper_valid,
    input  wire [7:0]  upper_key,
    output wire        shares
);

    wire [3:0] match;
    wire [3:0] layer_shares;

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
            vote_share_match compare (
                .lower (lower[4*layer +: 2]),
                .upper (upper_key[2*layer +: 2]),
                .match (match[layer])
            );

            assign layer_shares[layer] = lower[4*layer + 3] && lower[4*layer + 2] && upper_valid[layer] &&
                                         match[layer];
        end
    endgenerate

    assign shares = |layer_shares;

endmodule
