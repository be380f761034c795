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
    // Register settings
    // ========================================================================

    wire [191:0] wire_enable;
    wire [11:0]  accept_latency;
    wire [5:0]   window;
    wire         inject_single;
    wire         inject_double;
    wire [15:0]  rate_gate;

    // {eth_rx, rx2, rx1, rx0, engine} from the bridge. The eth domain is
    // reset by its clock monitor, never from its own register bus.
    wire [4:0] register_reset;
    wire [5:0] soft_reset = {register_reset[4], 1'b0, register_reset[3:0]};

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
    wire       timing_locked;

    wire       tx_stop;
    wire       tx_divider_reset;
    wire [2:0] rx_stop;
    wire [2:0] rx_divider_reset;

    wire        tx_rst;
    wire        engine_rst;
    wire        engine_rst_set;
    wire        engine_rst_next;
    wire [2:0]  rx_rst;
    wire       eth_rst;
    wire       eth_rst_set;
    wire       eth_rst_next;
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
        .tx_rst           (tx_rst),
        .engine_rst       (engine_rst),
        .engine_rst_set   (engine_rst_set),
        .engine_rst_next  (engine_rst_next),
        .rx_rst           (rx_rst),
        .eth_rst          (eth_rst),
        .eth_rst_set      (eth_rst_set),
        .eth_rst_next     (eth_rst_next),
        .eth_rx_rst       (eth_rx_rst),
        .rx_clock_ok      (rx_clock_ok)
    );

    // ------------------------------------------------------------------------
    // Engine reset copies
    // ------------------------------------------------------------------------
    // Every engine-domain unit takes its reset from a kept copy of the last
    // synchronizer stage beside it, and the copies take their asynchronous
    // set from one of six copies of the start-up reset, so no single
    // flip-flop drives reset pins across the device. A set copy releases a
    // cycle after tx_rst, while engine_rst_next still holds every copy set,
    // so each copy equals engine_rst in every cycle. Set copies 0 to 3 serve
    // six engines each, 4 the decoder, the links and the transmitter, and 5
    // the release, vote, readout, register unit and spy.
    localparam UNIT_TIMING  = 0;
    localparam UNIT_LINK    = 1;
    localparam UNIT_RELEASE = 4;
    localparam UNIT_VOTE    = 5;
    localparam UNIT_PRIM    = 6;
    localparam UNIT_READOUT = 7;
    localparam UNIT_REGS    = 8;
    localparam UNIT_SPY     = 9;

    wire [5:0] engine_set;
    wire [9:0] unit_rst;

    genvar set_copy, unit;
    generate
        for (set_copy = 0; set_copy < 6; set_copy = set_copy + 1) begin : g_engine_set
            reset_copy set_stage (
                .clk (engine_clk),
                .set (engine_rst_set),
                .d   (1'b0),
                .q   (engine_set[set_copy])
            );
        end

        for (unit = 0; unit < 10; unit = unit + 1) begin : g_unit_reset
            reset_copy reset (
                .clk (engine_clk),
                .set (engine_set[unit < UNIT_RELEASE || unit == UNIT_PRIM ? 4 : 5]),
                .d   (engine_rst_next),
                .q   (unit_rst[unit])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    always @(posedge engine_clk)
        if (unit_rst != {10{engine_rst}}) begin
            $display("dtbx_top: a unit's engine reset copy differs from engine_rst");
            $stop;
        end
`endif

    // Copies of the eth reset's last stage for the MAC's I/O and management,
    // its request FIFO, bridge and transmitter, the registers and the spy,
    // each asserting and releasing in the same cycle as eth_rst, which the
    // readout's eth side keeps
    wire [5:0] eth_rst_copy;

    genvar eth_unit;
    generate
        for (eth_unit = 0; eth_unit < 6; eth_unit = eth_unit + 1) begin : g_eth_rst
            reset_copy copy (
                .clk (eth_clk),
                .set (eth_rst_set),
                .d   (eth_rst_next),
                .q   (eth_rst_copy[eth_unit])
            );
        end
    endgenerate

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
    wire [3:0]  engine_clear_next;
    wire        ttc_parity_error;
    wire [6:0]  ttc_tap;

    timing_rx timing_rx (
        .clk                (engine_clk),
        .rst                (unit_rst[UNIT_TIMING]),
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
        .engine_clear_next  (engine_clear_next),
        .parity_error_pulse (ttc_parity_error),
        .ttc_tap            (ttc_tap),
        .locked             (timing_locked)
    );

    // ========================================================================
    // Link receivers
    // ========================================================================

    wire [11:0]   link_data = {link2_data, link1_data, link0_data};

    wire [2:0]    frame_ok;
    wire [2:0]    frame_missing;
    wire [2:0]    hit_valid;
    wire [3*24-1:0] hit;
    wire [2:0]    hit_enabled;
    wire [3*16-1:0] hit_cross;
    wire [2:0]    late_pulse;
    wire [2:0]    stale_pulse;
    wire [2:0]    link_up;
    wire [2:0]    rx_hit_valid;
    wire [3*24-1:0] rx_hit;
    wire [2:0]    rx_frame_strobe;
    wire [3*32-1:0] rx_frame;
    wire [2:0]    rx_frame_bad;
    wire [2:0]    rx_link_run;
    wire [2:0]    bad_pulse;
    wire [2:0]    missing_pulse;
    wire [2:0]    relock_pulse;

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
                .rx_frame_strobe (rx_frame_strobe[link]),
                .rx_frame        (rx_frame[32*link +: 32]),
                .rx_frame_bad    (rx_frame_bad[link]),
                .rx_hit_valid    (rx_hit_valid[link]),
                .rx_hit          (rx_hit[24*link +: 24]),
                .rx_overflow     (),
                .rx_lane_locked  (),
                .rx_lane_tap     (),
                .rx_link_run     (rx_link_run[link]),
                .clk             (engine_clk),
                .rst             (unit_rst[UNIT_LINK + link]),
                .sync_ok         (sync_ok),
                .cross_phase     (cross_phase),
                .cross_count     (cross_count),
                .orbit_crossing  (orbit_crossing),
                .frame_ok        (frame_ok[link]),
                .frame_missing   (frame_missing[link]),
                .hit_valid       (hit_valid[link]),
                .hit             (hit[24*link +: 24]),
                .hit_enabled     (hit_enabled[link]),
                .wire_enable     (wire_enable[64*link +: 64]),
                .hit_cross       (hit_cross[16*link +: 16]),
                .late_pulse      (late_pulse[link]),
                .stale_pulse     (stale_pulse[link]),
                .bad_pulse       (bad_pulse[link]),
                .missing_pulse   (missing_pulse[link]),
                .relock_pulse    (relock_pulse[link]),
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
        .rst           (unit_rst[UNIT_RELEASE]),
        .clear_next    (resync_clear_next),
        .sync_ok       (sync_ok),
        .count_next    (count_next),
        .phase_next    (phase_next),
        .frame_ok      (frame_ok),
        .hit_valid     (hit_valid),
        .hit           (hit),
        .hit_cross     (hit_cross),
        .hit_enabled   (hit_enabled),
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

    wire [4*6-1:0]   relayed_count;
    wire [3:0]       relayed_phase;

    genvar group;

    generate
        for (group = 0; group < 24; group = group + 1) begin : g_engine
            wire engine_rst_local;
            wire engine_clear;

            // count and phase through the relay of this engine's six
            if (group % 6 == 0) begin : g_relay
                count_relay relay (
                    .clk       (engine_clk),
                    .rst       (engine_rst_local),
                    .count_in  (cross_count[5:0]),
                    .phase_in  (cross_phase),
                    .count_out (relayed_count[6*(group/6) +: 6]),
                    .phase_out (relayed_phase[group/6])
                );
            end

            // own reset and clear registers beside the engine
            fanout fanout (
                .clk        (engine_clk),
                .rst_set    (engine_set[group/6]),
                .rst_next   (engine_rst_next),
                .clear_next (engine_clear_next[group/6]),
                .rst        (engine_rst_local),
                .clear      (engine_clear)
            );

`ifndef SYNTHESIS
            always @(posedge engine_clk)
                if (engine_rst_local != engine_rst) begin
                    $display("dtbx_top: engine %0d reset copy differs from engine_rst", group);
                    $stop;
                end
`endif

            // Only groups 7, 8, 15 and 16 take hits from two links, so the
            // engine has two variants and synthesis maps each once
            mt_engine #(
                .TWO_PORTS (group == 7 || group == 8 || group == 15 || group == 16)
            ) engine (
                .clk              (engine_clk),
                .rst              (engine_rst_local),
                .clear            (engine_clear),
                .decoder_count    (relayed_count[6*(group/6) +: 6]),
                .decoder_phase    (relayed_phase[group/6]),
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
    wire       vote_strobe;
    wire       vote_primitive = prim_word_valid && prim_word[23:22] != 2'd0;
    wire [4:0] vote_duplicates;

    vote vote (
        .clk          (engine_clk),
        .rst          (unit_rst[UNIT_VOTE]),
        .phase_next   (phase_next),
        .cand_n       (cand_n),
        .cand_n1      (cand_n1),
        .prim_quality (prim_quality),
        .prim_group   (prim_group),
        .prim_angle   (prim_angle),
        .prim_count   (prim_count),
        .prim_links   (prim_links),
        .ev_strobe    (vote_strobe),
        .ev_duplicates(vote_duplicates)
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
        .tx_rst         (tx_rst),
        .rst            (unit_rst[UNIT_PRIM]),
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
    // Readout
    // ========================================================================

    wire [31:0] event_data;
    wire        event_last;
    wire        event_valid;
    wire        event_ready;
    wire        event_open;
    wire [3:0]  readout_events;

    readout readout (
        .clk                (engine_clk),
        .rst                (unit_rst[UNIT_READOUT]),
        .cross_count        (cross_count),
        .cross_phase        (cross_phase),
        .orbit_crossing     (orbit_crossing),
        .orbit_count        (orbit_count),
        .sync_ok            (sync_ok),
        .accept_pulse       (accept_pulse),
        .resync_clear       (resync_clear),
        .frame_ok           (frame_ok),
        .frame_missing      (frame_missing),
        .hit_valid          (hit_valid),
        .hit                (hit),
        .prim_word          (prim_word),
        .prim_word_cross    (prim_word_cross),
        .prim_word_valid    (prim_word_valid),
        .accept_latency     (accept_latency),
        .window             (window),
        .inject_single      (inject_single),
        .inject_double      (inject_double),
        .ev_event_built     (readout_events[0]),
        .ev_ecc_corrected   (readout_events[1]),
        .ev_ecc_uncorrected (readout_events[2]),
        .ev_overflow        (readout_events[3]),
        .eth_clk            (eth_clk),
        .eth_rst            (eth_rst),
        .event_data         (event_data),
        .event_last         (event_last),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_open         (event_open)
    );

    // ========================================================================
    // Ethernet and register bridge (eth, eth_rx)
    // ========================================================================

    wire        bus_request;
    wire        bus_write;
    wire [15:0] bus_address;
    wire [31:0] bus_wdata;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    wire        mdio_start;
    wire        mdio_read;
    wire [4:0]  mdio_phy;
    wire [4:0]  mdio_register;
    wire [15:0] mdio_wdata;
    wire        mdio_busy;
    wire [15:0] mdio_rdata;

    wire [4:0]  eth_events;

    eth_mac eth_mac (
        .eth_clk            (eth_clk),
        .eth_rst            (eth_rst_copy[0]),
        .eth_rst_unit       (eth_rst_copy[3:1]),
        .eth_rx_clk         (eth_rx_clk),
        .eth_rx_rst         (eth_rx_rst),
        .eth_rx_ctl         (eth_rx_ctl),
        .eth_rxd            (eth_rxd),
        .eth_txc            (eth_txc),
        .eth_tx_ctl         (eth_tx_ctl),
        .eth_txd            (eth_txd),
        .eth_mdc            (eth_mdc),
        .eth_mdio           (eth_mdio),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_status         (bus_status),
        .event_data         (event_data),
        .event_last         (event_last),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_open         (event_open),
        .mdio_start         (mdio_start),
        .mdio_read          (mdio_read),
        .mdio_phy           (mdio_phy),
        .mdio_register      (mdio_register),
        .mdio_wdata         (mdio_wdata),
        .mdio_busy          (mdio_busy),
        .mdio_rdata         (mdio_rdata),
        .ev_frame_taken     (eth_events[0]),
        .ev_frame_discarded (eth_events[1]),
        .ev_request_lost    (eth_events[2]),
        .ev_reply_sent      (eth_events[3]),
        .ev_event_sent      (eth_events[4])
    );

    // ========================================================================
    // Registers, handshakes and spy
    // ========================================================================

    wire        engine_req;
    wire [3:0]  engine_tag;
    wire        engine_write;
    wire [15:0] engine_address;
    wire [31:0] engine_wdata;
    wire        engine_ack_toggle;
    wire [3:0]  engine_ack_tag;
    wire [31:0] engine_rdata;
    wire [1:0]  engine_ack_status;

    wire [2:0]  rx_req;
    wire [11:0] rx_tag;
    wire [2:0]  rx_write;
    wire [47:0] rx_address;
    wire [95:0] rx_wdata;
    wire [2:0]  rx_ack_toggle;
    wire [11:0] rx_ack_tag;
    wire [95:0] rx_rdata;
    wire [5:0]  rx_ack_status;

    wire [1:0]  spy_source;
    wire        spy_arm;
    wire [31:0] spy_start;
    wire [2:0]  spy_state;
    wire [9:0]  spy_read_index;
    wire [31:0] spy_read_data;

    regs_eth regs_eth (
        .eth_clk            (eth_clk),
        .eth_rst            (eth_rst_copy[4]),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_status         (bus_status),
        .status_bits        ({timing_locked, eth_rx_lock, bunch_lock, link_up, sync_ok}),
        .soft_reset         (register_reset),
        .rate_gate          (rate_gate),
        .mdio_start         (mdio_start),
        .mdio_read          (mdio_read),
        .mdio_phy           (mdio_phy),
        .mdio_register      (mdio_register),
        .mdio_wdata         (mdio_wdata),
        .mdio_busy          (mdio_busy),
        .mdio_rdata         (mdio_rdata),
        .ev_frame_taken     (eth_events[0]),
        .ev_frame_discarded (eth_events[1]),
        .ev_request_lost    (eth_events[2]),
        .ev_reply_sent      (eth_events[3]),
        .ev_event_sent      (eth_events[4]),
        .spy_source         (spy_source),
        .spy_arm            (spy_arm),
        .spy_start          (spy_start),
        .spy_state          (spy_state),
        .spy_read_index     (spy_read_index),
        .spy_read_data      (spy_read_data),
        .engine_req         (engine_req),
        .engine_tag         (engine_tag),
        .engine_write       (engine_write),
        .engine_address     (engine_address),
        .engine_wdata       (engine_wdata),
        .engine_ack_toggle  (engine_ack_toggle),
        .engine_ack_tag     (engine_ack_tag),
        .engine_rdata       (engine_rdata),
        .engine_ack_status  (engine_ack_status),
        .rx_req             (rx_req),
        .rx_tag             (rx_tag),
        .rx_write           (rx_write),
        .rx_address         (rx_address),
        .rx_wdata           (rx_wdata),
        .rx_ack_toggle      (rx_ack_toggle),
        .rx_ack_tag         (rx_ack_tag),
        .rx_rdata           (rx_rdata),
        .rx_ack_status      (rx_ack_status)
    );

    // Per link {relock, late, stale, missing, bad}, per group {late, ghost,
    // out_of_window, displaced, cut, overflow}
    wire [14:0]  link_events;
    wire [143:0] engine_events;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : g_link_events
            assign link_events[5*index +: 5] = {relock_pulse[index], late_pulse[index], stale_pulse[index],
                                                missing_pulse[index], bad_pulse[index]};
        end
        for (index = 0; index < 24; index = index + 1) begin : g_engine_events
            assign engine_events[6*index +: 6] = {engine_late[index], engine_ghost[index],
                                                  engine_out_of_window[index], engine_displaced[index],
                                                  engine_cut[index], engine_overflow[index]};
        end
    endgenerate

    regs_engine regs_engine (
        .clk               (engine_clk),
        .rst               (unit_rst[UNIT_REGS]),
        .engine_req        (engine_req),
        .engine_tag        (engine_tag),
        .engine_write      (engine_write),
        .engine_address    (engine_address),
        .engine_wdata      (engine_wdata),
        .engine_ack_toggle (engine_ack_toggle),
        .engine_ack_tag    (engine_ack_tag),
        .engine_rdata      (engine_rdata),
        .engine_ack_status (engine_ack_status),
        .accept_latency    (accept_latency),
        .window            (window),
        .wire_enable       (wire_enable),
        .inject_single     (inject_single),
        .inject_double     (inject_double),
        .link_events       (link_events),
        .engine_events     (engine_events),
        .vote_primitive    (vote_primitive),
        .vote_duplicates   (vote_duplicates),
        .vote_strobe       (vote_strobe),
        .readout_events    (readout_events)
    );

    generate
        for (index = 0; index < 3; index = index + 1) begin : g_rates
            wire_rates wire_rates (
                .clk          (rx_clk[index]),
                .rst          (rx_rst[index]),
                .frame_strobe (rx_frame_strobe[index]),
                .frame        (rx_frame[32*index +: 32]),
                .frame_bad    (rx_frame_bad[index]),
                .hit_valid    (rx_hit_valid[index]),
                .hit          (rx_hit[24*index +: 24]),
                .link_run     (rx_link_run[index]),
                .rate_gate    (rate_gate),
                .req          (rx_req[index]),
                .tag          (rx_tag[4*index +: 4]),
                .write        (rx_write[index]),
                .address      (rx_address[16*index +: 16]),
                .wdata        (rx_wdata[32*index +: 32]),
                .ack_toggle   (rx_ack_toggle[index]),
                .ack_tag      (rx_ack_tag[4*index +: 4]),
                .rdata        (rx_rdata[32*index +: 32]),
                .ack_status   (rx_ack_status[2*index +: 2])
            );
        end
    endgenerate

    spy spy (
        .eth_clk         (eth_clk),
        .eth_rst         (eth_rst_copy[5]),
        .spy_source      (spy_source),
        .spy_arm         (spy_arm),
        .spy_start       (spy_start),
        .spy_state       (spy_state),
        .spy_read_index  (spy_read_index),
        .spy_read_data   (spy_read_data),
        .rx_clk          (rx_clk),
        .rx_rst          (rx_rst),
        .frame_strobe    (rx_frame_strobe),
        .frame           (rx_frame),
        .frame_bad       (rx_frame_bad),
        .link_run        (rx_link_run),
        .engine_clk      (engine_clk),
        .engine_rst      (unit_rst[UNIT_SPY]),
        .prim_word       (prim_word),
        .prim_word_valid (prim_word_valid),
        .orbit_crossing  (orbit_crossing),
        .orbit_count     (orbit_count)
    );

endmodule
