// ============================================================================
// count_relay.v  Crossing count and phase relayed to six engines
// ============================================================================

// One instance serves six neighbouring engines, so the decoder's count
// reaches every engine over two register hops instead of one route across
// the device. Synthesis keeps the hierarchy, so the four relays are never
// merged into one register.
(* keep_hierarchy *)
module count_relay (
    input  wire       clk,
    input  wire       rst,
    input  wire [5:0] count_in,
    input  wire       phase_in,
    output reg  [5:0] count_out,
    output reg        phase_out
);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count_out <= 6'd0;
            phase_out <= 1'b0;
        end else begin
            count_out <= count_in;
            phase_out <= phase_in;
        end
    end

endmodule
