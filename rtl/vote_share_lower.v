// ============================================================================
// vote_share_lower.v  Shared-cell hit test with the lower side predecoded
// ============================================================================

// Hit nibble {present, j[1:0], parity} per layer. The lower group's j 2 and 3
// are the upper group's j 0 and 1 in the same layer. The lower candidate
// comes as a flag per layer for a hit in cells j 2 or 3, and its {j[0],
// parity}.
module vote_share_lower (
    input  wire [3:0]  lower_valid,
    input  wire [7:0]  lower_key,
    input  wire [15:0] upper,
    output wire        shares
);

    wire [3:0] match;
    wire [3:0] layer_shares;

    genvar layer;
    generate
        for (layer = 0; layer < 4; layer = layer + 1) begin : g_layer
            vote_share_match compare (
                .lower (lower_key[2*layer +: 2]),
                .upper (upper[4*layer +: 2]),
                .match (match[layer])
            );

            assign layer_shares[layer] = lower_valid[layer] && upper[4*layer + 3] && !upper[4*layer + 2] &&
                                         match[layer];
        end
    endgenerate

    assign shares = |layer_shares;

endmodule
