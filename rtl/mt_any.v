// ============================================================================
// mt_any.v  Any bit set, as a plain OR tree
// ============================================================================

// Kept as its own module so that synthesis builds the flag as a tree of its
// own rather than from the deeper terms it shares with other tests of the
// same bits.
(* keep_hierarchy *)
module mt_any #(
    parameter WIDTH = 28
) (
    input  wire [WIDTH-1:0] value,
    output wire             any
);

    assign any = value != {WIDTH{1'b0}};

endmodule
