// ============================================================================
// mt_decode.v  One-hot decode of a store slot
// ============================================================================

// Kept as its own module so that the slot decode is built from registers
// alone and the pop only gates its outputs.
(* keep_hierarchy *)
module mt_decode (
    input  wire [4:0]  slot,
    output wire [31:0] hot
);

    assign hot = 32'd1 << slot;

endmodule
