// ============================================================================
// resets_tb.v  Self-checking testbench of the clocks and resets
// ============================================================================

`timescale 1ns / 1ps

module resets_tb;

    integer errors = 0;

    task check(input condition, input [8*64-1:0] what);
        begin
            if (condition !== 1'b1) begin
                errors = errors + 1;
                $display("resets: FAIL %0s at %0.1f ns", what, $realtime);
            end
        end
    endtask

    // ========================================================================
    // Clock sources
    // ========================================================================

    reg       bunch = 1'b0;
    reg       eth_ref = 1'b0;
    reg       eth_rxc = 1'b0;
    reg [2:0] link = 3'b000;
    reg [2:0] link_on = 3'b111;
    reg       eth_rxc_on = 1'b1;
    reg       eth_ref_on = 1'b1;
    reg       bunch_on = 1'b1;

    // The forwarded clocks run a little off 160 MHz, as front ends do
    always #12.5 if (bunch_on) bunch = ~bunch;
    always #4 if (eth_ref_on) eth_ref = ~eth_ref;
    always #4 if (eth_rxc_on) eth_rxc = ~eth_rxc;
    always #3.120 if (link_on[0]) link[0] = ~link[0];
    always #3.126 if (link_on[1]) link[1] = ~link[1];
    always #3.130 if (link_on[2]) link[2] = ~link[2];

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire       start_clk, tx_eclk, engine_clk, eth_clk, eth_rx_clk;
    wire       bunch_lock, eth_rx_lock;
    wire [2:0] rx_eclk, rx_clk, rx_stop, rx_divider_reset, rx_rst, rx_clock_ok;
    wire       tx_stop, tx_divider_reset, tx_rst, engine_rst, eth_rst, eth_rx_rst;
    reg  [5:0] soft_reset = 6'b0;

    clocks clocks (
        .bunch_clk (bunch), .link_clk (link), .eth_ref_clk (eth_ref), .eth_rxc (eth_rxc),
        .tx_stop (tx_stop), .tx_divider_reset (tx_divider_reset),
        .rx_stop (rx_stop), .rx_divider_reset (rx_divider_reset),
        .start_clk (start_clk), .tx_eclk (tx_eclk), .engine_clk (engine_clk),
        .rx_eclk (rx_eclk), .rx_clk (rx_clk), .eth_clk (eth_clk), .eth_rx_clk (eth_rx_clk),
        .bunch_lock (bunch_lock), .eth_rx_lock (eth_rx_lock)
    );

    resets resets (
        .start_clk (start_clk), .engine_clk (engine_clk), .rx_clk (rx_clk),
        .eth_clk (eth_clk), .eth_rx_clk (eth_rx_clk),
        .bunch_lock (bunch_lock), .eth_rx_lock (eth_rx_lock), .soft_reset (soft_reset),
        .tx_stop (tx_stop), .tx_divider_reset (tx_divider_reset),
        .rx_stop (rx_stop), .rx_divider_reset (rx_divider_reset),
        .tx_rst (tx_rst), .engine_rst (engine_rst), .rx_rst (rx_rst), .eth_rst (eth_rst),
        .eth_rx_rst (eth_rx_rst), .rx_clock_ok (rx_clock_ok)
    );

    // ========================================================================
    // Known values at every time
    // ========================================================================

    wire [10:0] controls = {tx_rst, engine_rst, rx_rst, eth_rst, eth_rx_rst, tx_stop, tx_divider_reset,
                            bunch_lock};

    // Time zero is left out, where initial values settle in any order
    always @(controls)
        if ($realtime > 0.0)
            check(^controls !== 1'bx, "reset or control output unknown");

    // ========================================================================
    // Sequence
    // ========================================================================

    real mark;
    reg  tx_rst_rose = 1'b0;

    always @(posedge tx_rst)
        tx_rst_rose = 1'b1;

    initial begin
        #1;
        check(^controls !== 1'bx, "reset or control output unknown after time zero");
        check(tx_rst && engine_rst && rx_rst == 3'b111 && eth_rx_rst, "resets asserted at power-up");

        wait (bunch_lock);
        mark = $realtime;
        wait (!engine_rst);
        check($realtime - mark < 1000.0, "engine reset ends within 1 us of lock");
        check(rx_rst == 3'b111, "rx domains wait for their clock monitors");
        wait (rx_rst == 3'b000);
        check($realtime - mark < 2200.0, "rx resets end within 2.2 us of lock");
        check(!eth_rst && !eth_rx_rst, "eth and eth_rx running");

        // One forwarded clock stops and returns, the others are untouched
        #500;
        link_on[1] = 1'b0;
        mark = $realtime;
        wait (rx_rst[1]);
        check($realtime - mark < 300.0, "stopped link 1 is reset within 300 ns");
        check(rx_rst[0] == 1'b0 && rx_rst[2] == 1'b0, "links 0 and 2 keep running");
        #2000;
        link_on[1] = 1'b1;
        mark = $realtime;
        wait (!rx_rst[1]);
        check($realtime - mark < 1300.0, "link 1 released within 1.3 us of its clock");
        check(rx_clock_ok == 3'b111, "all clock monitors running");

        // A soft reset of the engine domain leaves the links running
        #500;
        tx_rst_rose = 1'b0;
        @(posedge eth_clk) soft_reset[0] = 1'b1;
        repeat (4) @(posedge eth_clk);
        soft_reset[0] = 1'b0;
        repeat (2) @(posedge engine_clk);
        #1;
        check(engine_rst, "soft reset asserts engine_rst within three engine cycles of its end");
        wait (!engine_rst);
        check(rx_rst == 3'b000, "engine soft reset leaves the rx domains alone");
        check(!tx_rst_rose, "engine soft reset leaves the transmit start-up reset alone");

        // A soft reset of one rx domain
        @(posedge eth_clk) soft_reset[3] = 1'b1;
        @(posedge eth_clk) soft_reset[3] = 1'b0;
        check(rx_rst == 3'b100, "soft reset of rx2 alone");
        wait (!rx_rst[2]);

        // The receive PLL loses its reference
        #500;
        eth_rxc_on = 1'b0;
        wait (eth_rx_rst);
        check(!eth_rst && !engine_rst, "eth_rx loss leaves eth and engine alone");
        eth_rxc_on = 1'b1;
        wait (!eth_rx_rst);

        // The PHY reference clock stops and returns
        #500;
        eth_ref_on = 1'b0;
        mark = $realtime;
        wait (eth_rst);
        check($realtime - mark < 300.0, "stopped eth_ref_clk resets eth within 300 ns");
        check(!engine_rst && rx_rst == 3'b000 && !eth_rx_rst, "eth reset leaves the other domains alone");
        #2000;
        check(eth_rst, "eth held while eth_ref_clk is absent");
        eth_ref_on = 1'b1;
        mark = $realtime;
        wait (!eth_rst);
        check($realtime - mark < 1000.0, "eth released within 1 us of its clock");
        check(!engine_rst && rx_rst == 3'b000 && !eth_rx_rst, "other domains still running");

        // A soft reset of the eth domain, the testbench's force point
        #500;
        @(posedge eth_clk) soft_reset[4] = 1'b1;
        @(posedge eth_clk) soft_reset[4] = 1'b0;
        check(eth_rst, "soft reset asserts eth_rst at once");
        wait (!eth_rst);

        // The bunch clock stops, and eth keeps running without the monitor
        #500;
        bunch_on = 1'b0;
        wait (engine_rst);
        #3000;
        check(!eth_rst && !eth_rx_rst, "eth and eth_rx run without the bunch clock");

        if (errors == 0)
            $display("resets: PASS");
        else
            $fatal(1, "resets: %0d failures", errors);
        $finish;
    end

    initial begin
        #40000;
        $fatal(1, "resets: time-out");
    end

endmodule
