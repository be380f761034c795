// ============================================================================
// fanout.v  Per-engine copies of the resynchronization clear
// ============================================================================

module fanout #(
    parameter COPIES = 24
) (
    input  wire              clk,
    input  wire [COPIES-1:0] rst,
    input  wire              clear_next,
    output wire [COPIES-1:0] clear
);

    // One register per engine, kept apart so that each can sit beside its
    // engine. Each takes the decoder's next-cycle clear, so it equals the
    // decoder's own clear register in every cycle.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            (* keep *)
            reg clear_copy;

            always @(posedge clk or posedge rst[copy]) begin
                if (rst[copy])
                    clear_copy <= 1'b0;
                else
                    clear_copy <= clear_next;
            end

            assign clear[copy] = clear_copy;
        end
    endgenerate

endmodule
