// ============================================================================
// sync_good.v  Synchronizers fed from registers, for the synchronizer check
// ============================================================================

module sync_good (
    input  wire       source_clk,
    input  wire       target_clk,
    input  wire [2:0] source_in,
    output reg  [2:0] target_out
);

    // Source domain, every status bit registered before it crosses
    reg       ready   = 1'b0;
    reg       locked  = 1'b0;
    reg [1:0] state   = 2'd0;
    reg       link_up = 1'b0;
    reg       aligned = 1'b0;

    always @(posedge source_clk) begin
        ready   <= source_in[0];
        locked  <= source_in[1];
        state   <= {state[0], source_in[2]};
        link_up <= ready && locked;
        aligned <= state != 2'd1;
    end

    reg [2:0] status_meta;
    reg [2:0] status_sync;

    always @(posedge target_clk) begin
        status_meta <= {aligned, link_up, locked};
        status_sync <= status_meta;
        target_out  <= status_sync;
    end

endmodule
