// ============================================================================
// mt_phase.v  Registered copy of an engine's phase
// ============================================================================

// Kept apart from the engine's other phase registers, as for mt_count
(* keep_hierarchy *)
module mt_phase (
    input  wire clk,
    input  wire rst,
    input  wire phase_held,
    output reg  phase
);

    always @(posedge clk or posedge rst) begin
        if (rst)
            phase <= 1'b0;
        else
            phase <= !phase_held;
    end

endmodule
