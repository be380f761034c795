// ============================================================================
// reset_copy.v  Last reset synchronizer stage, kept beside its loads
// ============================================================================

// Synthesis merges equal flip-flops inside a module, so each copy of a reset
// stage that must sit near its own loads is an instance of this kept module.
(* keep_hierarchy *)
module reset_copy (
    input  wire clk,
    input  wire set,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge set) begin
        if (set)
            q <= 1'b1;
        else
            q <= d;
    end

endmodule
