// ============================================================================
// copy_register.v  One flip-flop kept apart from its equals
// ============================================================================

// Synthesis merges equal flip-flops inside a module, so a copy that exists
// to be placed beside its own loads is an instance of this kept module.
(* keep_hierarchy *)
module copy_register (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output reg  q
);

    always @(posedge clk or posedge rst) begin
        if (rst)
            q <= 1'b0;
        else
            q <= d;
    end

endmodule
