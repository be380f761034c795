// ============================================================================
// tb_harness.sv  Pin-level wrapper of dtbx_top with forced resets
// ============================================================================

module tb_harness (
    input  wire       bunch_clk,
    input  wire       ttc,
    input  wire       link0_clk,
    input  wire [3:0] link0_data,
    input  wire       link1_clk,
    input  wire [3:0] link1_data,
    input  wire       link2_clk,
    input  wire [3:0] link2_data,
    output wire       prim_clk,
    output wire [3:0] prim_data,
    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    input  wire       eth_ref_clk,
    output wire       eth_mdc,
    output wire       eth_mdio_out,
    input  wire       tb_mdio_drive,
    input  wire       tb_mdio_value,

    // engine candidates and event pulses, compared with the model
    output wire [24*28-1:0] tb_cand_n,
    output wire [24*22-1:0] tb_cand_n1,
    output wire [24*7-1:0]  tb_engine_events,

    // bit per domain: engine, rx0, rx1, rx2, eth, eth_rx
    input  wire [5:0]  tb_reset,


    // internal state for reset timing and reports
    output wire        tb_engine_clk,
    output wire        tb_cross_phase,
    output wire        tb_sync_ok,
    output wire [15:0] tb_cross_count,
    output wire [11:0] tb_orbit_crossing,
    output wire [5:0]  tb_domain_rst,
    output wire [2:0]  tb_frame_ok,
    output wire [2:0]  tb_frame_missing,
    output wire [15:0] tb_eth_rx_frames,
    output wire [6:0]  tb_ttc_tap,
    output wire        tb_eth_clk,
    output wire [1:0]  tb_inject,
    output wire        tb_event_read,
    output wire [3:0]  tb_link_req
);

    wire eth_mdio;
    pullup (eth_mdio);
    assign eth_mdio = tb_mdio_drive ? tb_mdio_value : 1'bz;
    assign eth_mdio_out = eth_mdio;

    dtbx_top dut (
        .bunch_clk   (bunch_clk),
        .ttc         (ttc),
        .link0_clk   (link0_clk),
        .link0_data  (link0_data),
        .link1_clk   (link1_clk),
        .link1_data  (link1_data),
        .link2_clk   (link2_clk),
        .link2_data  (link2_data),
        .prim_clk    (prim_clk),
        .prim_data   (prim_data),
        .eth_rxc     (eth_rxc),
        .eth_rx_ctl  (eth_rx_ctl),
        .eth_rxd     (eth_rxd),
        .eth_txc     (eth_txc),
        .eth_tx_ctl  (eth_tx_ctl),
        .eth_txd     (eth_txd),
        .eth_ref_clk (eth_ref_clk),
        .eth_mdc     (eth_mdc),
        .eth_mdio    (eth_mdio)
    );


    // ========================================================================
    // Reset sources
    // ========================================================================

    // The top has no reset pin. The soft reset inputs of the reset block,
    // tied off in dtbx_top until the register bridge drives them, are forced
    // here, so every domain reset goes through its own synchronizer.
    always @(tb_reset)
        force dut.resets.soft_reset = tb_reset;

    // ========================================================================
    // Probes
    // ========================================================================

    assign tb_engine_clk    = dut.engine_clk;
    assign tb_cross_phase   = dut.cross_phase;
    assign tb_sync_ok       = dut.sync_ok;
    assign tb_cross_count   = dut.timing_rx.cross_count;
    assign tb_orbit_crossing = dut.timing_rx.orbit_crossing;
    assign tb_domain_rst    = {dut.eth_rx_rst, dut.eth_rst, dut.rx_rst, dut.engine_rst};
    assign tb_frame_ok      = dut.frame_ok;
    assign tb_frame_missing = dut.frame_missing;

    // Frames the MAC took or discarded since the last eth_rx reset
    reg [15:0] eth_rx_frames = 16'd0;

    always @(posedge dut.eth_clk)
        if (dut.eth_rx_rst)
            eth_rx_frames <= 16'd0;
        else if (dut.eth_events[0] || dut.eth_events[1])
            eth_rx_frames <= eth_rx_frames + 16'd1;

    assign tb_eth_rx_frames = eth_rx_frames;
    assign tb_ttc_tap       = dut.ttc_tap;
    assign tb_eth_clk       = dut.eth_clk;
    assign tb_inject        = {dut.readout.inject_double, dut.readout.inject_single};
    assign tb_event_read    = dut.readout.event_valid && dut.readout.event_ready;

    // Request lines of the register handshakes: engine, rx0, rx1, rx2
    assign tb_link_req      = {dut.rx_req, dut.engine_req};

    // Engine candidates and events, in the order of EngineEvent
    assign tb_cand_n        = dut.cand_n;
    assign tb_cand_n1       = dut.cand_n1;
    assign tb_engine_events = {dut.engine_late, dut.engine_queue_full, dut.engine_ghost, dut.engine_out_of_window,
                               dut.engine_displaced, dut.engine_cut, dut.engine_overflow};

    // ========================================================================
    // Unit trace for diagnosis
    // ========================================================================

    // With +tb_trace=FILE every cycle from sync_ok on writes the frame status,
    // the released hits, the issued jobs, the candidates and the primitive
    // word. Lines start with cross_count and the phase.
    integer trace_file = 0;
    reg [1023:0] trace_name;

    initial
        if ($value$plusargs("tb_trace=%s", trace_name))
            trace_file = $fopen(trace_name, "w");

    wire trace_on = trace_file != 0 && dut.sync_ok;

    integer link;
    always @(posedge dut.engine_clk)
        if (trace_on && !dut.cross_phase)
            for (link = 0; link < 3; link = link + 1)
                if (!dut.frame_ok[link] || dut.hit_valid[link])
                    $fwrite(trace_file, "%0d %0d link %0d ok %0d missing %0d hit %0d %06x x%0d\n",
                            dut.cross_count, dut.cross_phase, link, dut.frame_ok[link],
                            dut.frame_missing[link], dut.hit_valid[link], dut.hit[24*link +: 24],
                            dut.hit_cross[16*link +: 16]);

    genvar g;
    generate
        for (g = 0; g < 24; g = g + 1) begin : g_trace
            always @(posedge dut.engine_clk)
                if (trace_on) begin
                    if (dut.group_a_valid[g])
                        $fwrite(trace_file, "%0d %0d g%0d in a l%0d j%0d x%0d f%0d\n", dut.cross_count,
                                dut.cross_phase, g, dut.group_a_hit[13*g+11 +: 2], dut.group_a_hit[13*g+9 +: 2],
                                dut.group_a_hit[13*g+3 +: 6], dut.group_a_hit[13*g +: 3]);
                    if (dut.group_b_valid[g])
                        $fwrite(trace_file, "%0d %0d g%0d in b l%0d j%0d x%0d f%0d\n", dut.cross_count,
                                dut.cross_phase, g, dut.group_b_hit[13*g+11 +: 2], dut.group_b_hit[13*g+9 +: 2],
                                dut.group_b_hit[13*g+3 +: 6], dut.group_b_hit[13*g +: 3]);
                    if (dut.g_engine[g].engine.dbg_issue)
                        $fwrite(trace_file, "%0d %0d g%0d issue entry %0d laterality %0d last %0d\n",
                                dut.cross_count, dut.cross_phase, g, dut.g_engine[g].engine.dbg_entry,
                                dut.g_engine[g].engine.dbg_combo, dut.g_engine[g].engine.dbg_half);
                    if (!dut.cross_phase && (dut.cand_n[28*g +: 28] != 0 || dut.cand_n1[22*g +: 22] != 0))
                        $fwrite(trace_file, "%0d %0d g%0d cand %07x %06x\n", dut.cross_count, dut.cross_phase,
                                g, dut.cand_n[28*g +: 28], dut.cand_n1[22*g +: 22]);
                end
        end
    endgenerate

    always @(posedge dut.engine_clk)
        if (trace_on && dut.prim_word_valid && dut.prim_word[23:22] != 0)
            $fwrite(trace_file, "%0d %0d prim %06x x%0d\n", dut.cross_count, dut.cross_phase, dut.prim_word,
                    dut.prim_word_cross);

endmodule

// ============================================================================
// Asynchronous FIFO sides against their own clocks
// ============================================================================

// Bound into every async_fifo. The outputs of each side come from that side's
// flip-flops, so a change at a time that is not an edge of the side's own
// clock, while its own reset is low, means that the other side's reset or
// clock reached them directly. Each such change is handed to the C++ side.
module fifo_side_check (
    input wire        wr_clk,
    input wire        wr_rst,
    input wire        wr_open,
    input wire        wr_full,
    input wire        rd_clk,
    input wire        rd_rst,
    input wire        rd_valid,
    input wire        rd_open,
    input wire [63:0] rd_data
);

    import "DPI-C" function void tb_fifo_side_change(input string scope, input int side, input longint time_ps);

    realtime write_edge = -1.0;
    realtime read_edge  = -1.0;

    always @(posedge wr_clk)
        write_edge = $realtime;

    always @(posedge rd_clk)
        read_edge = $realtime;

    always @(wr_open or wr_full)
        if (!wr_rst && $realtime > 0.0 && $realtime != write_edge)
            tb_fifo_side_change($sformatf("%m"), 0, longint'($realtime * 1000.0 + 0.5));

    always @(rd_valid or rd_open or rd_data)
        if (!rd_rst && $realtime > 0.0 && $realtime != read_edge)
            tb_fifo_side_change($sformatf("%m"), 1, longint'($realtime * 1000.0 + 0.5));

endmodule

bind async_fifo fifo_side_check side_check (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_open  (wr_open),
    .wr_full  (wr_full),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_valid (rd_valid),
    .rd_open  (rd_open),
    .rd_data  (rd_data)
);
