// ============================================================================
// vote_share_lower.v  Shared-cell hit test with the lower side predecoded
// ============================================================================

// The lower candidate comes as a flag per layer for a hit in cells j 2 or 3,
// and its {j[0], parity}. Bin n of a group is the lower side of three tests,
// so its flags are formed once and each test needs two LUTs fewer.
(* keep_hierarchy *)
module vote_share_lower (
    input  wire [3:0]  lower_valid,
    input  wire [7:0]  lower_key,
    input  wire [15:0] upper,
    output reg         shares
);

    integer layer;

    always @(*) begin
        shares = 1'b0;
        for (layer = 0; layer < 4; layer = layer + 1)
            if (lower_valid[layer] && upper[4*layer + 3] && !upper[4*layer + 2] &&
                lower_key[2*layer +: 2] == upper[4*layer +: 2])
                shares = 1'b1;
    end

endmodule
