// ============================================================================
// dtbx_top.v  Drift-tube bunch-crossing identifier top level
// ============================================================================

module dtbx_top (
    // Timing (bank 2)
    input  wire       bunch_clk,
    input  wire       ttc,

    // Front-end links (banks 7, 6 and 3)
    input  wire       link0_clk,
    input  wire [3:0] link0_data,
    input  wire       link1_clk,
    input  wire [3:0] link1_data,
    input  wire       link2_clk,
    input  wire [3:0] link2_data,

    // Primitive link (bank 3)
    output wire       prim_clk,
    output wire [3:0] prim_data,

    // RGMII and management (bank 4, eth_rxc in bank 3)
    input  wire       eth_rxc,
    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,
    input  wire       eth_ref_clk,
    output wire       eth_mdc,
    inout  wire       eth_mdio
);

    // ========================================================================
    // Register reset values
    // ========================================================================

    // The design runs on these until the register bridge drives them
    wire [191:0] wire_enable = {192{1'b1}};

    // engine, rx0, rx1, rx2, eth, eth_rx
    wire [5:0] soft_reset = 6'b0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    wire       start_clk;
    wire       tx_eclk;
    wire       engine_clk;
    wire [2:0] rx_eclk;
    wire [2:0] rx_clk;
    wire       eth_clk;
    wire       eth_rx_clk;
    wire       bunch_lock;
    wire       eth_rx_lock;

    wire       tx_stop;
    wire       tx_divider_reset;
    wire [2:0] rx_stop;
    wire [2:0] rx_divider_reset;

    wire        engine_rst;
    wire        engine_rst_set;
    wire        engine_rst_next;
    wire [2:0]  rx_rst;
    wire       eth_rst;
    wire       eth_rx_rst;
    wire [2:0] rx_clock_ok;

    clocks clocks (
        .bunch_clk        (bunch_clk),
        .link_clk         ({link2_clk, link1_clk, link0_clk}),
        .eth_ref_clk      (eth_ref_clk),
        .eth_rxc          (eth_rxc),
        .tx_stop          (tx_stop),
        .tx_divider_reset (tx_divider_reset),
        .rx_stop          (rx_stop),
        .rx_divider_reset (rx_divider_reset),
        .start_clk        (start_clk),
        .tx_eclk          (tx_eclk),
        .engine_clk       (engine_clk),
        .rx_eclk          (rx_eclk),
        .rx_clk           (rx_clk),
        .eth_clk          (eth_clk),
        .eth_rx_clk       (eth_rx_clk),
        .bunch_lock       (bunch_lock),
        .eth_rx_lock      (eth_rx_lock)
    );

    resets resets (
        .start_clk        (start_clk),
        .engine_clk       (engine_clk),
        .rx_clk           (rx_clk),
        .eth_clk          (eth_clk),
        .eth_rx_clk       (eth_rx_clk),
        .bunch_lock       (bunch_lock),
        .eth_rx_lock      (eth_rx_lock),
        .soft_reset       (soft_reset),
        .tx_stop          (tx_stop),
        .tx_divider_reset (tx_divider_reset),
        .rx_stop          (rx_stop),
        .rx_divider_reset (rx_divider_reset),
        .engine_rst       (engine_rst),
        .engine_rst_set   (engine_rst_set),
        .engine_rst_next  (engine_rst_next),
        .rx_rst           (rx_rst),
        .eth_rst          (eth_rst),
        .eth_rx_rst       (eth_rx_rst),
        .rx_clock_ok      (rx_clock_ok)
    );

    // ========================================================================
    // Timing stream
    // ========================================================================

    wire        sync_ok;
    wire [15:0] cross_count;
    wire        cross_phase;
    wire [15:0] count_next;
    wire        phase_next;
    wire [11:0] orbit_crossing;
    wire [31:0] orbit_count;
    wire        accept_pulse;
    wire        resync_pulse;
    wire        resync_clear;
    wire        resync_clear_next;
    wire        ttc_parity_error;
    wire [6:0]  ttc_tap;

    timing_rx timing_rx (
        .clk                (engine_clk),
        .rst                (engine_rst),
        .ttc                (ttc),
        .sync_ok            (sync_ok),
        .cross_count        (cross_count),
        .cross_phase        (cross_phase),
        .count_next         (count_next),
        .phase_next         (phase_next),
        .orbit_crossing     (orbit_crossing),
        .orbit_count        (orbit_count),
        .accept_pulse       (accept_pulse),
        .resync_pulse       (resync_pulse),
        .resync_clear       (resync_clear),
        .resync_clear_next  (resync_clear_next),
        .parity_error_pulse (ttc_parity_error),
        .ttc_tap            (ttc_tap)
    );

    // ========================================================================
    // Link receivers
    // ========================================================================

    wire [11:0]   link_data = {link2_data, link1_data, link0_data};

    wire [2:0]    frame_ok;
    wire [2:0]    frame_missing;
    wire [2:0]    hit_valid;
    wire [3*24-1:0] hit;
    wire [3*16-1:0] hit_cross;
    wire [2:0]    late_pulse;
    wire [2:0]    stale_pulse;
    wire [2:0]    link_up;
    wire [2:0]    rx_hit_valid;
    wire [3*24-1:0] rx_hit;

    genvar link;
    generate
        for (link = 0; link < 3; link = link + 1) begin : g_link
            link_rx #(
                .LINK (link)
            ) link_rx (
                .rx_eclk         (rx_eclk[link]),
                .rx_sclk         (rx_clk[link]),
                .rx_rst          (rx_rst[link]),
                .rx_data         (link_data[4*link +: 4]),
                .rx_frame_strobe (),
                .rx_frame        (),
                .rx_frame_bad    (),
                .rx_hit_valid    (rx_hit_valid[link]),
                .rx_hit          (rx_hit[24*link +: 24]),
                .rx_overflow     (),
                .rx_lane_locked  (),
                .rx_lane_tap     (),
                .rx_link_run     (),
                .clk             (engine_clk),
                .rst             (engine_rst),
                .sync_ok         (sync_ok),
                .cross_phase     (cross_phase),
                .cross_count     (cross_count),
                .orbit_crossing  (orbit_crossing),
                .wire_enable     (wire_enable[64*link +: 64]),
                .frame_ok        (frame_ok[link]),
                .frame_missing   (frame_missing[link]),
                .hit_valid       (hit_valid[link]),
                .hit             (hit[24*link +: 24]),
                .hit_cross       (hit_cross[16*link +: 16]),
                .late_pulse      (late_pulse[link]),
                .stale_pulse     (stale_pulse[link]),
                .link_up         (link_up[link])
            );
        end
    endgenerate

    // ========================================================================
    // Release and router
    // ========================================================================

    wire [23:0]      group_a_valid;
    wire [24*13-1:0] group_a_hit;
    wire [23:0]      group_b_valid;
    wire [24*13-1:0] group_b_hit;
    wire [8:0]       masked_count;

    hit_release hit_release (
        .clk           (engine_clk),
        .rst           (engine_rst),
        .clear_next    (resync_clear_next),
        .sync_ok       (sync_ok),
        .count_next    (count_next),
        .phase_next    (phase_next),
        .frame_ok      (frame_ok),
        .hit_valid     (hit_valid),
        .hit           (hit),
        .hit_cross     (hit_cross),
        .wire_enable   (wire_enable),
        .grp_a_valid   (group_a_valid),
        .grp_a_hit     (group_a_hit),
        .grp_b_valid   (group_b_valid),
        .grp_b_hit     (group_b_hit),
        .masked_count  (masked_count)
    );

    // ========================================================================
    // Engines
    // ========================================================================

    wire [24*28-1:0] cand_n;
    wire [24*22-1:0] cand_n1;
    wire [23:0]      engine_overflow;
    wire [23:0]      engine_cut;
    wire [23:0]      engine_displaced;
    wire [23:0]      engine_out_of_window;
    wire [23:0]      engine_ghost;
    wire [23:0]      engine_queue_full;
    wire [23:0]      engine_late;

    genvar group;
    generate
        for (group = 0; group < 24; group = group + 1) begin : g_engine
            wire engine_rst_local;
            wire engine_clear;

            // own reset and clear registers beside the engine
            fanout fanout (
                .clk        (engine_clk),
                .rst_set    (engine_rst_set),
                .rst_next   (engine_rst_next),
                .clear_next (resync_clear_next),
                .rst        (engine_rst_local),
                .clear      (engine_clear)
            );

            // Only groups 7, 8, 15 and 16 take hits from two links, so the
            // engine has two variants and synthesis maps each once
            mt_engine #(
                .TWO_PORTS (group == 7 || group == 8 || group == 15 || group == 16)
            ) engine (
                .clk              (engine_clk),
                .rst              (engine_rst_local),
                .clear            (engine_clear),
                .count_next       (count_next[5:0]),
                .phase_next       (phase_next),
                .hit_a_valid      (group_a_valid[group]),
                .hit_a            (group_a_hit[13*group +: 13]),
                .hit_b_valid      (group_b_valid[group]),
                .hit_b            (group_b_hit[13*group +: 13]),
                .cand_n           (cand_n[28*group +: 28]),
                .cand_n1          (cand_n1[22*group +: 22]),
                .ev_overflow      (engine_overflow[group]),
                .ev_cut           (engine_cut[group]),
                .ev_displaced     (engine_displaced[group]),
                .ev_out_of_window (engine_out_of_window[group]),
                .ev_ghost         (engine_ghost[group]),
                .ev_queue_full    (engine_queue_full[group]),
                .ev_late          (engine_late[group]),
                .dbg_issue        (),
                .dbg_entry        (),
                .dbg_combo        (),
                .dbg_half         ()
            );
        end
    endgenerate

    // ========================================================================
    // Vote
    // ========================================================================

    wire [1:0] prim_quality;
    wire [4:0] prim_group;
    wire [4:0] prim_angle;
    wire [3:0] prim_count;
    wire [2:0] prim_links;

    vote vote (
        .clk          (engine_clk),
        .rst          (engine_rst),
        .phase_next   (phase_next),
        .cand_n       (cand_n),
        .cand_n1      (cand_n1),
        .prim_quality (prim_quality),
        .prim_group   (prim_group),
        .prim_angle   (prim_angle),
        .prim_count   (prim_count),
        .prim_links   (prim_links)
    );

    // ========================================================================
    // Primitive transmitter
    // ========================================================================

    wire [23:0] prim_word;
    wire [15:0] prim_word_cross;
    wire        prim_word_valid;

    prim_tx prim_tx (
        .clk            (engine_clk),
        .tx_eclk        (tx_eclk),
        .rst            (engine_rst),
        .count_next     (count_next),
        .phase_next     (phase_next),
        .orbit_crossing (orbit_crossing),
        .sync_ok        (sync_ok),
        .resync_clear   (resync_clear),
        .frame_ok       (frame_ok),
        .prim_quality   (prim_quality),
        .prim_group     (prim_group),
        .prim_angle     (prim_angle),
        .prim_count     (prim_count),
        .prim_links     (prim_links),
        .word           (prim_word),
        .word_cross     (prim_word_cross),
        .word_valid     (prim_word_valid),
        .prim_data      (prim_data),
        .prim_clk       (prim_clk)
    );

    // ========================================================================
    // Ethernet
    // ========================================================================

    wire [15:0] eth_rx_frames;

    rgmii_io rgmii_io (
        .eth_clk    (eth_clk),
        .eth_rst    (eth_rst),
        .eth_rx_clk (eth_rx_clk),
        .eth_rx_rst (eth_rx_rst),
        .eth_rx_ctl (eth_rx_ctl),
        .eth_rxd    (eth_rxd),
        .eth_txc    (eth_txc),
        .eth_tx_ctl (eth_tx_ctl),
        .eth_txd    (eth_txd),
        .eth_mdc    (eth_mdc),
        .eth_mdio   (eth_mdio),
        .rx_frames  (eth_rx_frames)
    );

endmodule
