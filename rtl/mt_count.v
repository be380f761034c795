// ============================================================================
// mt_count.v  Registered copy of an engine's count and phase
// ============================================================================

// Every copy is an instance with its hierarchy kept, because synthesis
// merges equal registers inside a module and the copies exist to be placed
// apart, each beside its own loads.
(* keep_hierarchy *)
module mt_count (
    input  wire       clk,
    input  wire       rst,
    input  wire [5:0] count_held,
    input  wire       phase_held,
    output reg  [5:0] count,
    output reg        phase
);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count <= 6'd0;
            phase <= 1'b0;
        end else begin
            count <= count_held + 6'd1 + {5'd0, phase};
            phase <= !phase_held;
        end
    end

endmodule
