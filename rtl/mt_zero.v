// ============================================================================
// mt_zero.v  Four-bit zero test
// ============================================================================

// Kept apart so that synthesis builds the slot test from two LUTs rather
// than one wide multiplexer tree
(* keep_hierarchy *)
module mt_zero (
    input  wire [3:0] value,
    output wire       zero
);

    assign zero = value == 4'd0;

endmodule
