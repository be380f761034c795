// ============================================================================
// vote_pair_hold.v  Pair value gated by the pair holding the winner
// ============================================================================

// Kept apart so that each bit is one LUT behind the lead tests. Synthesis
// sees the comparisons as inputs and would otherwise chain the gates deeper.
(* keep_hierarchy *)
module vote_pair_hold #(
    parameter WIDTH = 5
) (
    input  wire             low_leads,
    input  wire             high_leads,
    input  wire [WIDTH-1:0] value,
    output wire [WIDTH-1:0] held
);

    assign held = low_leads || high_leads ? value : {WIDTH{1'b0}};

endmodule
