// ============================================================================
// fanout.v  One engine's own reset and resync clear registers
// ============================================================================

module fanout (
    input  wire clk,
    input  wire rst_set,
    input  wire rst_next,
    input  wire clear_next,
    output reg  rst,
    output reg  clear
);

    // One instance sits beside each engine. Synthesis keeps the hierarchy,
    // so the copies of different engines are never merged into one register.

    // Last stage of the engine reset synchronizer, repeated. It needs no
    // power-up value, because the synchronizer's set is held until the
    // engine clock runs.
    always @(posedge clk or posedge rst_set) begin
        if (rst_set)
            rst <= 1'b1;
        else
            rst <= rst_next;
    end

    // equals the decoder's resync_clear in every cycle
    always @(posedge clk or posedge rst) begin
        if (rst)
            clear <= 1'b0;
        else
            clear <= clear_next;
    end

endmodule
