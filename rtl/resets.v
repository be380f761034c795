// ============================================================================
// resets.v  Domain resets, gearing start-up and clock monitors
// ============================================================================

module resets (
    input  wire        start_clk,
    input  wire        engine_clk,
    input  wire [2:0]  rx_clk,
    input  wire        eth_clk,
    input  wire        eth_rx_clk,

    input  wire        bunch_lock,
    input  wire        eth_rx_lock,

    // engine, rx0, rx1, rx2, eth, eth_rx
    input  wire [5:0]  soft_reset,

    output reg         tx_stop          = 1'b1,
    output reg         tx_divider_reset = 1'b1,
    output wire [2:0]  rx_stop,
    output wire [2:0]  rx_divider_reset,

    output wire        tx_rst,
    output wire        engine_rst,
    output wire        engine_rst_set,
    output wire        engine_rst_next,
    output wire [2:0]  rx_rst,
    output wire        eth_rst,
    output wire        eth_rst_set,
    output wire        eth_rst_next,
    output wire        eth_rx_rst,
    output wire [2:0]  rx_clock_ok
);

    // Engine cycles without a monitor edge before a monitored clock counts as
    // absent, and engine cycles of clean edges before its domain restarts
    parameter ABSENT_CYCLES  = 16;
    parameter PRESENT_CYCLES = 64;

    // ========================================================================
    // Transmit gearing start-up (start_clk, 40 MHz)
    // ========================================================================

    // ECLKSYNCB is stopped while CLKDIVF is reset and released after it, so
    // the engine clock starts in a fixed phase of the edge clock.
    reg [2:0] start_sync = 3'b111;
    reg [4:0] start_step = 5'd0;
    reg       tx_ready   = 1'b0;

    always @(posedge start_clk or negedge bunch_lock) begin
        if (!bunch_lock)
            start_sync <= 3'b111;
        else
            start_sync <= {start_sync[1:0], 1'b0};
    end

    always @(posedge start_clk or posedge start_sync[2]) begin
        if (start_sync[2]) begin
            start_step       <= 5'd0;
            tx_stop          <= 1'b1;
            tx_divider_reset <= 1'b1;
            tx_ready         <= 1'b0;
        end else if (!tx_ready) begin
            start_step       <= start_step + 5'd1;
            tx_divider_reset <= start_step < 5'd8;
            tx_stop          <= start_step < 5'd16;
            tx_ready         <= start_step == 5'd31;
        end
    end

    // ========================================================================
    // Engine domain
    // ========================================================================

    // The start-up reset follows the gearing only, so a soft reset of the
    // engine domain leaves the links, the clock monitors and the primitive
    // output running.
    reg [2:0] tx_sync     = 3'b111;
    reg [2:0] engine_sync = 3'b111;

    always @(posedge engine_clk or negedge tx_ready) begin
        if (!tx_ready)
            tx_sync <= 3'b111;
        else
            tx_sync <= {tx_sync[1:0], 1'b0};
    end

    assign tx_rst = tx_sync[2];

    // The soft reset comes from the eth domain. It is taken into the engine
    // clock and asserts the engine reset synchronously, because the framing
    // of the primitive link and the clock monitors run on through it and
    // sample engine registers. Only the start-up reset asserts at once.
    reg [1:0] soft_engine = 2'b00;

    always @(posedge engine_clk or posedge tx_rst) begin
        if (tx_rst)
            soft_engine <= 2'b00;
        else
            soft_engine <= {soft_engine[0], soft_reset[0]};
    end

    always @(posedge engine_clk or posedge tx_rst) begin
        if (tx_rst)
            engine_sync <= 3'b111;
        else if (soft_engine[1])
            engine_sync <= 3'b111;
        else
            engine_sync <= {engine_sync[1:0], 1'b0};
    end

    assign engine_rst = engine_sync[2];

    // The last stage is repeated beside every engine (fanout.v), and takes
    // the soft reset in the same cycle as engine_sync[2]
    assign engine_rst_set  = tx_rst;
    assign engine_rst_next = engine_sync[1] | soft_engine[1];

    // ========================================================================
    // Forwarded clock monitors (engine clock) and rx domains
    // ========================================================================

    localparam [1:0] WAIT     = 2'd0;
    localparam [1:0] SEQUENCE = 2'd1;
    localparam [1:0] RUN      = 2'd2;

    genvar link;
    generate
        for (link = 0; link < 3; link = link + 1) begin : g_link

            // Toggle at rx_clk / 8. It runs free, without reset, so that it
            // still shows the clock while the rx domain is held in reset.
            reg [2:0] divider = 3'd0;

            always @(posedge rx_clk[link])
                divider <= divider + 3'd1;

            reg [2:0] toggle_sync = 3'd0;
            reg [5:0] quiet       = 6'd0;
            reg [6:0] present     = 7'd0;
            reg [3:0] step        = 4'd0;
            reg [1:0] state       = WAIT;
            reg       hold        = 1'b1;
            reg       stop        = 1'b0;
            reg       divider_rst = 1'b0;

            wire toggle_edge = toggle_sync[2] ^ toggle_sync[1];

            always @(posedge engine_clk or posedge tx_rst) begin
                if (tx_rst) begin
                    toggle_sync            <= 3'd0;
                    quiet                  <= 6'd0;
                    present                <= 7'd0;
                    step                   <= 4'd0;
                    state                  <= WAIT;
                    hold                   <= 1'b1;
                    stop        <= 1'b0;
                    divider_rst <= 1'b0;
                end else begin
                    toggle_sync <= {toggle_sync[1:0], divider[2]};

                    if (toggle_edge)
                        quiet <= 6'd0;
                    else if (quiet != 6'd63)
                        quiet <= quiet + 6'd1;

                    case (state)
                        WAIT: begin
                            hold <= 1'b1;
                            if (quiet >= 6'd8)
                                present <= 7'd0;
                            else if (present == PRESENT_CYCLES[6:0])
                                state <= SEQUENCE;
                            else
                                present <= present + 7'd1;
                            step <= 4'd0;
                        end

                        // Stop, reset the divider, release it, restart
                        SEQUENCE: begin
                            step                   <= step + 4'd1;
                            stop        <= step < 4'd12;
                            divider_rst <= step >= 4'd4 && step < 4'd8;
                            if (step == 4'd15) begin
                                state <= RUN;
                                quiet <= 6'd0;
                                hold  <= 1'b0;
                            end
                        end

                        default: begin
                            if (quiet >= ABSENT_CYCLES[5:0]) begin
                                state   <= WAIT;
                                present <= 7'd0;
                                hold    <= 1'b1;
                            end
                        end
                    endcase
                end
            end

            assign rx_clock_ok[link]      = state == RUN;
            assign rx_stop[link]          = stop;
            assign rx_divider_reset[link] = divider_rst;

            // rx reset, asserted at once and released on the rx clock
            reg [2:0] rx_sync  = 3'b111;
            wire      rx_clear = hold | soft_reset[1 + link];

            always @(posedge rx_clk[link] or posedge rx_clear) begin
                if (rx_clear)
                    rx_sync <= 3'b111;
                else
                    rx_sync <= {rx_sync[1:0], 1'b0};
            end

            assign rx_rst[link] = rx_sync[2];
        end
    endgenerate

    // ========================================================================
    // Reference clock monitor (engine clock) and eth domain
    // ========================================================================

    // Toggle at eth_clk / 8, free-running like the link dividers
    reg [2:0] eth_divider = 3'd0;

    always @(posedge eth_clk)
        eth_divider <= eth_divider + 3'd1;

    // The monitor leaves its reset without holding the eth domain, so the
    // register bus runs while the bunch clock is absent. eth_ref_clk is
    // watched only while the engine clock runs.
    reg [2:0] eth_toggle_sync = 3'd0;
    reg [5:0] eth_quiet       = 6'd0;
    reg [6:0] eth_present     = 7'd0;
    reg       eth_hold        = 1'b0;

    wire eth_toggle_edge = eth_toggle_sync[2] ^ eth_toggle_sync[1];

    always @(posedge engine_clk or posedge tx_rst) begin
        if (tx_rst) begin
            eth_toggle_sync <= 3'd0;
            eth_quiet       <= 6'd0;
            eth_present     <= 7'd0;
            eth_hold        <= 1'b0;
        end else begin
            eth_toggle_sync <= {eth_toggle_sync[1:0], eth_divider[2]};

            if (eth_toggle_edge)
                eth_quiet <= 6'd0;
            else if (eth_quiet != 6'd63)
                eth_quiet <= eth_quiet + 6'd1;

            if (!eth_hold) begin
                eth_present <= 7'd0;
                if (eth_quiet >= ABSENT_CYCLES[5:0])
                    eth_hold <= 1'b1;
            end else if (eth_quiet >= 6'd8)
                eth_present <= 7'd0;
            else if (eth_present == PRESENT_CYCLES[6:0])
                eth_hold <= 1'b0;
            else
                eth_present <= eth_present + 7'd1;
        end
    end

    // eth reset, asserted at once and released on eth_clk. Its flops start
    // set after configuration.
    reg [3:0] eth_sync  = 4'b1111;
    wire      eth_clear = eth_hold | soft_reset[4];

    always @(posedge eth_clk or posedge eth_clear) begin
        if (eth_clear)
            eth_sync <= 4'b1111;
        else
            eth_sync <= {eth_sync[2:0], 1'b0};
    end

    assign eth_rst = eth_sync[3];

    // The last stage is repeated in kept copies for the units of the eth
    // domain (dtbx_top)
    assign eth_rst_set  = eth_clear;
    assign eth_rst_next = eth_sync[2];

    // ========================================================================
    // eth_rx domain
    // ========================================================================

    reg [2:0] eth_rx_sync  = 3'b111;
    wire      eth_rx_clear = !eth_rx_lock | soft_reset[5];

    always @(posedge eth_rx_clk or posedge eth_rx_clear) begin
        if (eth_rx_clear)
            eth_rx_sync <= 3'b111;
        else
            eth_rx_sync <= {eth_rx_sync[1:0], 1'b0};
    end

    assign eth_rx_rst = eth_rx_sync[2];

endmodule
