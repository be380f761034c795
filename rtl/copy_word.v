// ============================================================================
// copy_word.v  One data register kept apart from its equals
// ============================================================================

// Synthesis merges equal registers inside a module, so a copy of a word that
// exists to be placed beside its own loads is an instance of this kept module.
(* keep_hierarchy *)
module copy_word #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk)
        q <= d;

endmodule
