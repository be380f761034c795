// ============================================================================
// sync_bad.v  Synchronizers fed through logic, for the synchronizer check
// ============================================================================

module sync_bad (
    input  wire       source_clk,
    input  wire       target_clk,
    input  wire [2:0] source_in,
    output reg  [2:0] target_out
);

    // Source domain
    reg       ready  = 1'b0;
    reg       locked = 1'b0;
    reg [1:0] state  = 2'd0;

    always @(posedge source_clk) begin
        ready  <= source_in[0];
        locked <= source_in[1];
        state  <= {state[0], source_in[2]};
    end

    // An AND of two flip-flops and a state decode enter the first stage
    wire link_up  = ready && locked;
    wire aligned  = state != 2'd1;

    reg [2:0] status_meta;
    reg [2:0] status_sync;

    always @(posedge target_clk) begin
        status_meta <= {aligned, link_up, locked};
        status_sync <= status_meta;
        target_out  <= status_sync;
    end

endmodule
