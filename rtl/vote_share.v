// ============================================================================
// vote_share.v  Shared-cell hit test of two neighbouring candidates
// ============================================================================

// Hit nibble {present, j[1:0], parity} per layer. The lower group's j 2 and 3
// are the upper group's j 0 and 1 in the same layer.
(* keep_hierarchy *)
module vote_share (
    input  wire [15:0] lower,
    input  wire [15:0] upper,
    output reg         shares
);

    integer layer;

    always @(*) begin
        shares = 1'b0;
        for (layer = 0; layer < 4; layer = layer + 1)
            if (lower[4*layer + 3] && upper[4*layer + 3] && lower[4*layer + 2] && !upper[4*layer + 2] &&
                lower[4*layer +: 2] == upper[4*layer +: 2])
                shares = 1'b1;
    end

endmodule
