// ============================================================================
// fanout.v  One engine's own reset and resync clear registers
// ============================================================================

module fanout (
    input  wire clk,
    input  wire rst_set,
    input  wire rst_next,
    input  wire clear_next,
    output wire rst,
    output wire clear
);

    // One instance sits beside each engine. Its registers are kept
    // instances, so the copies of different engines are never merged.

    // Last stage of the engine reset synchronizer, repeated. It needs no
    // power-up value, because the synchronizer's set is held until the
    // engine clock runs.
    reset_copy rst_copy (
        .clk (clk),
        .set (rst_set),
        .d   (rst_next),
        .q   (rst)
    );

    // equals the decoder's resync_clear in every cycle
    copy_register clear_copy (
        .clk (clk),
        .rst (rst),
        .d   (clear_next),
        .q   (clear)
    );

endmodule
