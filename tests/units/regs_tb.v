// ============================================================================
// regs_tb.v  Register units: handshake, map, counters, rates, spy
// ============================================================================

`timescale 1ns/1ps

module regs_tb;

    // ========================================================================
    // Figures from the specification
    // ========================================================================

    localparam integer ORBIT         = 3564;
    localparam integer TIMEOUT       = 1024;
    localparam integer BUS_LIMIT     = 1024 + 64;
    localparam integer SPY_FRAMES    = 1024;
    localparam integer COUNTERS      = 165;
    localparam integer SINGLE_LIMIT  = 165;
    localparam integer AMOUNT_LIMIT  = 165 * 31;

    integer passed = 0;
    integer failed = 0;

    task check;
        input       condition;
        input [8*72-1:0] text;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %0t ns: %0s", $time, text);
            end
        end
    endtask

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg eth_clk = 1'b0;
    always #4 eth_clk = !eth_clk;

    real engine_half = 6.25;
    reg  engine_run  = 1'b1;
    reg  engine_clk  = 1'b0;
    always begin
        #(engine_half);
        if (engine_run)
            engine_clk = !engine_clk;
    end

    reg [2:0] rx_run = 3'b111;
    reg [2:0] rx_clk = 3'b000;
    always begin #6.25; if (rx_run[0]) rx_clk[0] = !rx_clk[0]; end
    always begin #6.27; if (rx_run[1]) rx_clk[1] = !rx_clk[1]; end
    always begin #6.23; if (rx_run[2]) rx_clk[2] = !rx_clk[2]; end

    // Resets rise after time 0 so that every asynchronous reset sees an edge
    reg       eth_rst    = 1'b0;
    reg       engine_rst = 1'b0;
    reg [2:0] rx_rst     = 3'b000;

    initial begin
        #1;
        eth_rst    = 1'b1;
        engine_rst = 1'b1;
        rx_rst     = 3'b111;
    end

    // ========================================================================
    // Units
    // ========================================================================

    reg         bus_request = 1'b0;
    reg         bus_write   = 1'b0;
    reg  [15:0] bus_address = 16'd0;
    reg  [31:0] bus_wdata   = 32'd0;
    wire        bus_done;
    wire [31:0] bus_rdata;
    wire [1:0]  bus_status;

    reg  [6:0]  status_bits = 7'd0;
    wire [4:0]  soft_reset;
    wire [15:0] rate_gate;
    wire        mdio_start, mdio_read;
    wire [4:0]  mdio_phy, mdio_register;
    wire [15:0] mdio_wdata;
    reg         mdio_busy  = 1'b0;
    reg  [15:0] mdio_rdata = 16'd0;
    reg  [4:0]  eth_events = 5'd0;

    wire [1:0]  spy_source;
    wire        spy_arm;
    wire [31:0] spy_start;
    wire [2:0]  spy_state;
    wire [9:0]  spy_read_index;
    wire [31:0] spy_read_data;

    wire        engine_req, engine_write, engine_ack_toggle;
    wire [3:0]  engine_tag, engine_ack_tag;
    wire [15:0] engine_address;
    wire [31:0] engine_wdata, engine_rdata;
    wire [1:0]  engine_ack_status;

    wire [2:0]  rx_req, rx_write, rx_ack_toggle;
    wire [11:0] rx_tag, rx_ack_tag;
    wire [47:0] rx_address;
    wire [95:0] rx_wdata, rx_rdata;
    wire [5:0]  rx_ack_status;

    wire [11:0]  accept_latency;
    wire [5:0]   window;
    wire [191:0] wire_enable;
    wire         inject_single, inject_double;

    reg  [14:0]  link_events     = 15'd0;
    reg  [143:0] engine_events   = 144'd0;
    reg          vote_primitive  = 1'b0;
    reg  [4:0]   vote_duplicates = 5'd0;
    reg          vote_strobe     = 1'b0;
    reg  [3:0]   readout_events  = 4'd0;

    regs_eth regs_eth (
        .eth_clk            (eth_clk),
        .eth_rst            (eth_rst),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_status         (bus_status),
        .status_bits        (status_bits),
        .soft_reset         (soft_reset),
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

    regs_engine regs_engine (
        .clk               (engine_clk),
        .rst               (engine_rst),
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

    // ========================================================================
    // Link sources
    // ========================================================================

    // Each link sends one frame every other rx cycle. Its frame count runs
    // from reset, and the link starts at the first orbit frame after
    // HUNT_FRAMES frames, as the receiver does after lane lock.
    localparam integer HUNT_FRAMES = 300;

    reg  [2:0]  src_strobe = 3'b000;
    reg  [95:0] src_frame  = 96'd0;
    reg  [2:0]  src_bad    = 3'b111;
    reg  [2:0]  src_valid  = 3'b000;
    reg  [71:0] src_hit    = 72'd0;
    reg  [2:0]  src_run    = 3'b000;

    integer src_count    [0:2];
    integer src_orbit    [0:2];
    integer src_frames   [0:2];
    integer hunt         [0:2];
    integer start_frame  [0:2];
    integer drop_from    [0:2];
    integer drop_to      [0:2];
    integer bad_orbit    [0:2];

    // Per-frame content, a fixed function of link, orbit and crossing
    function [23:0] payload_of;
        input integer link;
        input integer orbit;
        input integer crossing;
        reg   [31:0] mix;
        begin
            mix = crossing * 32'd2654435761 + orbit * 32'd40503 + link * 32'd977 + 32'd12345;
            payload_of = mix[31:8];
        end
    endfunction

    function has_hit;
        input integer link;
        input integer orbit;
        input integer crossing;
        begin
            // A burst on one wire in every frame exercises the counter forwarding
            has_hit = ((crossing * 7 + orbit * 3 + link) % 5) == 0
                   || (crossing >= 1000 && crossing < 1100);
        end
    endfunction

    function [5:0] channel_of;
        input integer link;
        input integer orbit;
        input integer crossing;
        begin
            channel_of = crossing >= 1000 && crossing < 1100 ? 5 + link
                       : (crossing * 13 + orbit * 5 + link * 11) % 64;
        end
    endfunction

    function [31:0] lanes_of;
        input [23:0] payload;
        input        valid;
        input        orbit_flag;
        begin
            lanes_of = {valid, !valid, payload[23:18], orbit_flag, !orbit_flag, payload[17:12],
                        valid, !valid, payload[11:6], orbit_flag, !orbit_flag, payload[5:0]};
        end
    endfunction

    // Expected rates, by the rule of the specification and the model: a
    // gate ends at a good orbit frame of a link that was running before it,
    // after the number of orbits taken when the gate started
    integer rate_setting;
    integer exp_count   [0:191];
    integer exp_frozen  [0:191];
    integer exp_orbits  [0:2];
    integer exp_length  [0:2];
    integer exp_opened  [0:2];
    integer exp_closed  [0:2];
    integer spy_orbit   [0:2];
    integer spy_cross   [0:2];
    integer spy_counting [0:2];

    genvar gk;
    generate
        for (gk = 0; gk < 3; gk = gk + 1) begin : g_source
            reg       phase;
            reg       running;
            integer   c;

            always @(posedge rx_clk[gk] or posedge rx_rst[gk]) begin : source
                reg [23:0] payload;
                reg        hit_now;
                reg        good;
                reg        orbit_flag;
                reg        start;
                if (rx_rst[gk]) begin
                    phase                 = 1'b0;
                    running               = 1'b0;
                    src_strobe[gk]       <= 1'b0;
                    src_bad[gk]          <= 1'b1;
                    src_valid[gk]        <= 1'b0;
                    src_run[gk]          <= 1'b0;
                    hunt[gk]              = 0;
                    exp_opened[gk]        = 0;
                    exp_orbits[gk]        = 0;
                    exp_length[gk]        = rate_setting;
                    spy_counting[gk]      = 0;
                    for (c = 0; c < 64; c = c + 1) begin
                        exp_count[64*gk + c]  = 0;
                        exp_frozen[64*gk + c] = 0;
                    end
                end else begin
                    phase = !phase;
                    src_strobe[gk] <= phase;
                    src_valid[gk]  <= 1'b0;
                    if (phase) begin
                        orbit_flag = src_count[gk] == 0;
                        payload    = payload_of(gk, src_orbit[gk], src_count[gk]);
                        start      = !running && orbit_flag && hunt[gk] >= HUNT_FRAMES
                                   && !(src_frames[gk] >= drop_from[gk] && src_frames[gk] < drop_to[gk]);
                        if (src_frames[gk] >= drop_from[gk] && src_frames[gk] < drop_to[gk])
                            running = 1'b0;
                        good    = (running || start)
                               && !(orbit_flag && src_orbit[gk] == bad_orbit[gk])
                               && (src_count[gk] % 997) != 500;
                        hit_now = good && has_hit(gk, src_orbit[gk], src_count[gk]);
                        if (hit_now)
                            payload[23:18] = channel_of(gk, src_orbit[gk], src_count[gk]);

                        // Expected gate
                        if (good && orbit_flag && !exp_opened[gk]) begin
                            exp_opened[gk] = 1;
                            exp_orbits[gk] = 0;
                            exp_length[gk] = rate_setting;
                        end else if (good && orbit_flag && running && exp_opened[gk]) begin
                            exp_orbits[gk] = exp_orbits[gk] + 1;
                            if (exp_orbits[gk] >= exp_length[gk]) begin
                                for (c = 0; c < 64; c = c + 1) begin
                                    exp_frozen[64*gk + c] = exp_count[64*gk + c];
                                    exp_count[64*gk + c]  = 0;
                                end
                                exp_orbits[gk] = 0;
                                exp_length[gk] = rate_setting;
                                exp_closed[gk] = exp_closed[gk] + 1;
                            end
                        end
                        if (hit_now)
                            exp_count[64*gk + payload[23:18]] = exp_count[64*gk + payload[23:18]] + 1;

                        // Spy position: orbit 0, crossing 0 at the frame that starts the link
                        if (start) begin
                            start_frame[gk]  = src_frames[gk];
                            spy_counting[gk] = 1;
                            spy_orbit[gk]    = 0;
                            spy_cross[gk]    = 0;
                        end else if (spy_cross[gk] == ORBIT - 1) begin
                            spy_orbit[gk] = spy_orbit[gk] + 1;
                            spy_cross[gk] = 0;
                        end else
                            spy_cross[gk] = spy_cross[gk] + 1;

                        src_frame[32*gk +: 32] <= lanes_of(payload, hit_now, orbit_flag);
                        src_bad[gk]            <= !good;
                        src_valid[gk]          <= hit_now;
                        src_hit[24*gk +: 24]   <= payload;
                        if (start)
                            running = 1'b1;
                        src_run[gk] <= running;

                        src_frames[gk] = src_frames[gk] + 1;
                        hunt[gk]       = hunt[gk] + 1;
                        if (src_count[gk] == ORBIT - 1) begin
                            src_count[gk] = 0;
                            src_orbit[gk] = src_orbit[gk] + 1;
                        end else
                            src_count[gk] = src_count[gk] + 1;
                    end
                end
            end

            wire_rates rates (
                .clk          (rx_clk[gk]),
                .rst          (rx_rst[gk]),
                .frame_strobe (src_strobe[gk]),
                .frame        (src_frame[32*gk +: 32]),
                .frame_bad    (src_bad[gk]),
                .hit_valid    (src_valid[gk]),
                .hit          (src_hit[24*gk +: 24]),
                .link_run     (src_run[gk]),
                .rate_gate    (rate_gate),
                .req          (rx_req[gk]),
                .tag          (rx_tag[4*gk +: 4]),
                .write        (rx_write[gk]),
                .address      (rx_address[16*gk +: 16]),
                .wdata        (rx_wdata[32*gk +: 32]),
                .ack_toggle   (rx_ack_toggle[gk]),
                .ack_tag      (rx_ack_tag[4*gk +: 4]),
                .rdata        (rx_rdata[32*gk +: 32]),
                .ack_status   (rx_ack_status[2*gk +: 2])
            );
        end
    endgenerate

    // ========================================================================
    // Back-to-back hits
    // ========================================================================

    // The links above offer one frame every other cycle, so no hit there
    // meets the hit one cycle ahead of it. This extra rate unit takes hits
    // in most cycles on four wires, and its frozen bank is compared with a
    // count kept here after each of five gates.
    localparam integer BURST_GATES  = 5;
    localparam integer BURST_CYCLES = 600;

    reg        burst_rst     = 1'b0;
    reg        burst_strobe  = 1'b0;
    reg        burst_hit     = 1'b0;
    reg  [5:0] burst_channel = 6'd0;
    reg        burst_done    = 1'b0;
    integer    burst_errors  = 0;
    integer    burst_gates   = 0;
    integer    burst_count [0:63];

    wire_rates burst (
        .clk          (rx_clk[0]),
        .rst          (burst_rst),
        .frame_strobe (burst_strobe),
        .frame        ({8'd0, burst_strobe, 23'd0}),
        .frame_bad    (1'b0),
        .hit_valid    (burst_hit),
        .hit          ({burst_channel, 18'd0}),
        .link_run     (1'b1),
        .rate_gate    (16'd1),
        .req          (1'b0),
        .tag          (4'd0),
        .write        (1'b0),
        .address      (16'd0),
        .wdata        (32'd0),
        .ack_toggle   (),
        .ack_tag      (),
        .rdata        (),
        .ack_status   ()
    );

    initial begin : burst_run
        integer gate;
        integer cycle;
        integer channel;
        reg [31:0] draw;
        #1 burst_rst = 1'b1;
        #100;
        @(negedge rx_clk[0]) burst_rst = 1'b0;
        repeat (300) @(negedge rx_clk[0]);

        // The first orbit frame opens the first gate
        for (channel = 0; channel < 64; channel = channel + 1)
            burst_count[channel] = 0;
        burst_strobe = 1'b1;
        @(negedge rx_clk[0]) burst_strobe = 1'b0;

        for (gate = 0; gate < BURST_GATES; gate = gate + 1) begin
            for (cycle = 0; cycle < BURST_CYCLES; cycle = cycle + 1) begin
                draw          = $random;
                burst_hit     = draw[1:0] != 2'd0;
                burst_channel = {4'd0, draw[3:2]};
                if (burst_hit)
                    burst_count[burst_channel] = burst_count[burst_channel] + 1;
                @(negedge rx_clk[0]);
            end

            // The gate ends at the next orbit frame, whose own hit belongs
            // to the following gate
            burst_strobe  = 1'b1;
            burst_hit     = 1'b1;
            burst_channel = 6'd1;
            @(negedge rx_clk[0]);
            burst_strobe = 1'b0;
            burst_hit    = 1'b0;
            repeat (8) @(negedge rx_clk[0]);
            for (channel = 0; channel < 64; channel = channel + 1)
                if (burst.counts[{burst.frozen_bank, channel[5:0]}] !== burst_count[channel]) begin
                    if (burst_errors < 4)
                        $display("   burst gate %0d channel %0d: %0d, expected %0d", gate, channel,
                                 burst.counts[{burst.frozen_bank, channel[5:0]}], burst_count[channel]);
                    burst_errors = burst_errors + 1;
                end
            for (channel = 0; channel < 64; channel = channel + 1)
                burst_count[channel] = channel == 1 ? 1 : 0;
            burst_gates = burst_gates + 1;
        end
        burst_done = 1'b1;
    end

    // ========================================================================
    // Primitive source and spy
    // ========================================================================

    // One word per crossing in phase 0, as the transmitter offers it; the
    // frame leaves in the crossing after the one shown by the decoder then.
    reg         prim_phase    = 1'b0;
    reg  [11:0] prim_crossing = 12'd0;
    reg  [31:0] prim_orbit    = 32'd0;
    reg  [23:0] prim_word     = 24'd0;
    reg         prim_valid    = 1'b0;

    function [23:0] prim_word_of;
        input integer orbit;
        input integer crossing;
        reg   [31:0] mix;
        begin
            mix = crossing * 32'd2246822519 + orbit * 32'd3266489917 + 32'd7;
            prim_word_of = mix[31:8];
            if (crossing % 3 == 0)
                prim_word_of[23:22] = 2'b00;
        end
    endfunction

    always @(posedge engine_clk or posedge engine_rst)
        if (engine_rst) begin
            prim_phase    <= 1'b0;
            prim_crossing <= 12'd0;
            prim_orbit    <= 32'd0;
            prim_valid    <= 1'b0;
        end else begin
            prim_phase <= !prim_phase;
            prim_valid <= prim_phase;
            if (prim_phase) begin
                prim_word <= prim_word_of(prim_crossing >= ORBIT - 2 ? prim_orbit + 1 : prim_orbit,
                                          (prim_crossing + 2) % ORBIT);
                if (prim_crossing == ORBIT - 1) begin
                    prim_crossing <= 12'd0;
                    prim_orbit    <= prim_orbit + 32'd1;
                end else
                    prim_crossing <= prim_crossing + 12'd1;
            end
        end

    spy spy (
        .eth_clk         (eth_clk),
        .eth_rst         (eth_rst),
        .spy_source      (spy_source),
        .spy_arm         (spy_arm),
        .spy_start       (spy_start),
        .spy_state       (spy_state),
        .spy_read_index  (spy_read_index),
        .spy_read_data   (spy_read_data),
        .rx_clk          (rx_clk),
        .rx_rst          (rx_rst),
        .frame_strobe    (src_strobe),
        .frame           (src_frame),
        .frame_bad       (src_bad),
        .link_run        (src_run),
        .engine_clk      (engine_clk),
        .engine_rst      (engine_rst),
        .prim_word       (prim_word),
        .prim_word_valid (prim_valid),
        .orbit_crossing  (prim_crossing),
        .orbit_count     (prim_orbit)
    );

    // ========================================================================
    // Bus master
    // ========================================================================

    reg  [31:0] rd;
    reg  [1:0]  st;
    integer     bus_cycles;

    task bus_op;
        input        write;
        input [15:0] address;
        input [31:0] data;
        begin
            @(posedge eth_clk);
            #1;
            bus_request = 1'b1;
            bus_write   = write;
            bus_address = address;
            bus_wdata   = data;
            @(posedge eth_clk);
            #1;
            bus_request = 1'b0;
            bus_cycles  = 1;
            while (!bus_done && bus_cycles <= BUS_LIMIT + 16) begin
                @(posedge eth_clk);
                #1;
                bus_cycles = bus_cycles + 1;
            end
            rd = bus_rdata;
            st = bus_status;
            if (bus_cycles > BUS_LIMIT) begin
                failed = failed + 1;
                $display("FAIL %0t ns: no bus_done within %0d cycles at %h", $time, BUS_LIMIT, address);
            end
        end
    endtask

    task expect_read;
        input [15:0] address;
        input [31:0] value;
        input [1:0]  status;
        begin
            bus_op(1'b0, address, 32'd0);
            if (rd !== value || st !== status) begin
                failed = failed + 1;
                $display("FAIL %0t ns: read %h gave %h status %0d, expected %h status %0d",
                         $time, address, rd, st, value, status);
            end else
                passed = passed + 1;
        end
    endtask

    task expect_write;
        input [15:0] address;
        input [31:0] value;
        input [1:0]  status;
        begin
            bus_op(1'b1, address, value);
            if (st !== status) begin
                failed = failed + 1;
                $display("FAIL %0t ns: write %h gave status %0d, expected %0d", $time, address, st, status);
            end else
                passed = passed + 1;
        end
    endtask

    // ========================================================================
    // Monitors
    // ========================================================================

    // Tags: never 0, each the successor of the last one issued
    reg  [3:0] last_tag   = 4'd0;
    integer    tag_errors = 0;
    integer    tags_seen  = 0;

    always @(posedge engine_req) begin
        if (engine_tag == 4'd0 || engine_tag != (last_tag == 4'd15 ? 4'd1 : last_tag + 4'd1))
            tag_errors = tag_errors + 1;
        last_tag  = engine_tag;
        tags_seen = tags_seen + 1;
    end

    // Address and data held while the request is up
    reg [52:0] held;
    reg        held_req    = 1'b0;
    integer    hold_errors = 0;

    always @(posedge eth_clk) begin
        if (engine_req && held_req && held !== {engine_tag, engine_write, engine_address, engine_wdata})
            hold_errors = hold_errors + 1;
        held     <= {engine_tag, engine_write, engine_address, engine_wdata};
        held_req <= engine_req;
    end

    // Pre-counter gain per sweep, against the bound the counters rely on
    integer pre_max    = 0;
    integer amount_max = 0;

    always @(posedge engine_clk)
        if (regs_engine.counters.valid_r) begin
            if (regs_engine.counters.index_r == COUNTERS - 1) begin
                if (regs_engine.counters.gain > amount_max)
                    amount_max = regs_engine.counters.gain;
            end else if (regs_engine.counters.gain > pre_max)
                pre_max = regs_engine.counters.gain;
        end

    // ========================================================================
    // Steps
    // ========================================================================

    integer i;
    integer k;
    integer n;
    integer total;
    integer wait_cycles;
    integer start_orbit;
    integer start_cross;
    integer position;
    integer errors;
    integer was_applied;
    integer offset;
    reg [31:0] expected;
    reg [31:0] value;

    task wait_eth;
        input integer cycles;
        begin
            repeat (cycles) @(posedge eth_clk);
        end
    endtask

    task release_engine;
        begin
            @(negedge engine_clk);
            engine_rst = 1'b0;
        end
    endtask

    initial begin
        rate_setting = 1;
        for (k = 0; k < 3; k = k + 1) begin
            src_count[k]  = 0;
            src_orbit[k]  = 0;
            src_frames[k] = 0;
            drop_from[k]  = -1;
            drop_to[k]    = -1;
            bad_orbit[k]  = -1;
            exp_closed[k] = 0;
        end
        bad_orbit[0] = 3;
        drop_from[1] = 3 * ORBIT + 1000;
        drop_to[1]   = 3 * ORBIT + 1400;
    end

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("regs_tb.vcd");
            $dumpvars(0, regs_tb);
        end

        #100;
        @(negedge eth_clk) eth_rst = 1'b0;
        release_engine;
        @(negedge rx_clk[0]) rx_rst[0] = 1'b0;
        @(negedge rx_clk[1]) rx_rst[1] = 1'b0;
        @(negedge rx_clk[2]) rx_rst[2] = 1'b0;
        wait_eth(40);

        // ====================================================================
        // Reset values and access rules of every register
        // ====================================================================
        $display("-- register map");
        expect_read(16'h0000, 32'h44544258, 0);
        expect_read(16'h0004, 32'h00020000, 0);
        expect_read(16'h0008, 32'd0, 0);
        expect_read(16'h0010, 32'd500, 0);
        expect_read(16'h0014, 32'd16, 0);
        expect_read(16'h0018, 32'd1, 0);
        expect_read(16'h001C, 32'd0, 0);
        expect_read(16'h0020, 32'd0, 0);
        expect_read(16'h0024, 32'd0, 0);
        expect_read(16'h0028, 32'd0, 0);
        expect_read(16'h0030, 32'd0, 0);
        expect_read(16'h0034, 32'd0, 0);
        for (i = 0; i < 5; i = i + 1)
            expect_read(16'h0040 + 4 * i, 32'd0, 0);
        for (i = 0; i < 6; i = i + 1)
            expect_read(16'h0100 + 4 * i, 32'hFFFFFFFF, 0);
        for (k = 0; k < 3; k = k + 1)
            for (i = 0; i < 5; i = i + 1)
                expect_read(16'h0200 + 32 * k + 4 * i, 32'd0, 0);
        for (i = 0; i < 24; i = i + 1)
            for (k = 0; k < 6; k = k + 1)
                if ((i + k) % 7 == 0)
                    expect_read(16'h1000 + 32 * i + 4 * k, 32'd0, 0);
        expect_read(16'h2000, 32'd0, 0);
        expect_read(16'h2004, 32'd0, 0);
        for (i = 0; i < 4; i = i + 1)
            expect_read(16'h2100 + 4 * i, 32'd0, 0);
        for (k = 0; k < 3; k = k + 1) begin
            expect_read(16'h4000 + 256 * k, 32'd0, 0);
            expect_read(16'h40FC + 256 * k, 32'd0, 0);
        end
        expect_read(16'h8000, 32'd0, 0);
        expect_read(16'h8FFC, 32'd0, 0);
        check(accept_latency == 12'd500 && window == 6'd16 && wire_enable == {192{1'b1}}
              && rate_gate == 16'd1, "engine and eth register outputs at their reset values");

        // Addresses outside the map
        expect_read(16'h0002, 32'd0, 2);
        expect_read(16'h002C, 32'd0, 2);
        expect_read(16'h0038, 32'd0, 2);
        expect_read(16'h0054, 32'd0, 2);
        expect_read(16'h0118, 32'd0, 2);
        expect_read(16'h0214, 32'd0, 2);
        expect_read(16'h0260, 32'd0, 2);
        expect_read(16'h1018, 32'd0, 2);
        expect_read(16'h1300, 32'd0, 2);
        expect_read(16'h2008, 32'd0, 2);
        expect_read(16'h2110, 32'd0, 2);
        expect_read(16'h4300, 32'd0, 2);
        expect_read(16'h9000, 32'd0, 2);
        expect_write(16'h1300, 32'd5, 2);
        expect_write(16'hFFFC, 32'd5, 2);

        // Read-only registers ignore writes
        expect_write(16'h0000, 32'h12345678, 0);
        expect_read(16'h0000, 32'h44544258, 0);
        expect_write(16'h0004, 32'h12345678, 0);
        expect_read(16'h0004, 32'h00020000, 0);
        status_bits = 7'b1010110;
        wait_eth(4);
        expect_read(16'h000C, 32'h56, 0);
        expect_write(16'h000C, 32'hFFFFFFFF, 0);
        expect_read(16'h000C, 32'h56, 0);
        expect_write(16'h0024, 32'hFFFFFFFF, 0);
        expect_read(16'h0024, 32'd0, 0);
        expect_write(16'h0200, 32'hFFFFFFFF, 0);
        expect_read(16'h0200, 32'd0, 0);
        expect_write(16'h4010, 32'hFFFFFFFF, 0);
        expect_read(16'h4010, 32'd0, 0);
        expect_write(16'h8004, 32'hFFFFFFFF, 0);
        expect_read(16'h8004, 32'd0, 0);

        // Read-write registers
        expect_write(16'h0010, 32'hFFFFFABC, 0);
        expect_read(16'h0010, 32'h00000ABC, 0);
        check(accept_latency == 12'hABC, "ACCEPT_LATENCY drives accept_latency");
        expect_write(16'h0010, 32'd500, 0);
        expect_write(16'h0014, 32'hFFFFFFE5, 0);
        expect_read(16'h0014, 32'h25, 0);
        check(window == 6'h25, "WINDOW drives window");
        expect_write(16'h0014, 32'd16, 0);
        for (i = 0; i < 6; i = i + 1)
            expect_write(16'h0100 + 4 * i, 32'h01010101 * (i + 1) ^ 32'h80000001, 0);
        for (i = 0; i < 6; i = i + 1)
            expect_read(16'h0100 + 4 * i, 32'h01010101 * (i + 1) ^ 32'h80000001, 0);
        errors = 0;
        for (i = 0; i < 6; i = i + 1)
            if (wire_enable[32*i +: 32] !== (32'h01010101 * (i + 1) ^ 32'h80000001))
                errors = errors + 1;
        check(errors == 0, "WIRE_ENABLE words drive wire_enable, link 0 channel 0 in bit 0");
        expect_write(16'h0018, 32'hFFFF0000, 0);
        expect_read(16'h0018, 32'd0, 0);
        check(rate_gate == 16'd0, "RATE_GATE drives rate_gate");
        expect_write(16'h0018, 32'd1, 0);
        expect_write(16'h0020, 32'hDEADBEEF, 0);
        expect_read(16'h0020, 32'hDEADBEEF, 0);
        expect_write(16'h0020, 32'd0, 0);
        expect_write(16'h001C, 32'd3, 0);
        expect_read(16'h001C, 32'd3, 0);
        expect_write(16'h001C, 32'd0, 0);

        // Write-only and self-clearing registers
        fork
            expect_write(16'h0028, 32'd1, 0);
            begin
                n = 0;
                repeat (200) begin
                    @(posedge engine_clk);
                    if (inject_single) n = n + 1;
                    if (inject_double) n = n + 100;
                end
            end
        join
        check(n == 1, "ECC_INJECT single gives one inject_single pulse");
        fork
            expect_write(16'h0028, 32'd2, 0);
            begin
                n = 0;
                repeat (200) begin
                    @(posedge engine_clk);
                    if (inject_single) n = n + 1;
                    if (inject_double) n = n + 100;
                end
            end
        join
        check(n == 100, "ECC_INJECT double gives one inject_double pulse");
        expect_read(16'h0028, 32'd0, 0);

        fork
            expect_write(16'h0008, 32'h15, 0);
            begin
                n = 0;
                repeat (60) begin
                    @(posedge eth_clk);
                    #1;
                    if (soft_reset == 5'h15) n = n + 1;
                    else if (soft_reset != 5'h00) n = n + 1000;
                end
            end
        join
        check(n == 16, "SOFT_RESET is held for 16 eth cycles");
        expect_read(16'h0008, 32'd0, 0);

        fork
            expect_write(16'h0030, {5'd0, 1'b1, 5'd7, 5'd19, 16'hBEEF}, 0);
            begin
                n = 0;
                repeat (10) begin
                    @(posedge eth_clk);
                    #1;
                    if (mdio_start) begin
                        n = n + 1;
                        if (mdio_read !== 1'b1 || mdio_phy !== 5'd7 || mdio_register !== 5'd19
                            || mdio_wdata !== 16'hBEEF)
                            n = n + 100;
                    end
                end
            end
        join
        check(n == 1, "MDIO_COMMAND starts one transaction with its fields");
        expect_read(16'h0030, 32'd0, 0);
        mdio_busy  = 1'b1;
        mdio_rdata = 16'h1234;
        expect_read(16'h0034, 32'h00011234, 0);
        fork
            expect_write(16'h0030, 32'd1, 0);
            begin
                n = 0;
                repeat (10) begin
                    @(posedge eth_clk);
                    #1;
                    if (mdio_start) n = n + 1;
                end
            end
        join
        check(n == 0, "MDIO_COMMAND while busy starts nothing");
        mdio_busy = 1'b0;
        expect_read(16'h0034, 32'h00001234, 0);

        // ====================================================================
        // Ethernet counters
        // ====================================================================
        $display("-- eth counters");
        for (i = 0; i < 5; i = i + 1) begin
            @(posedge eth_clk);
            #1;
            eth_events = 5'd1 << i;
            repeat (10 + i) @(posedge eth_clk);
            #1;
            eth_events = 5'd0;
        end
        for (i = 0; i < 5; i = i + 1)
            expect_read(16'h0040 + 4 * i, 10 + i, 0);
        for (i = 0; i < 5; i = i + 1)
            expect_read(16'h0040 + 4 * i, 0, 0);

        // Clear on read with an event in the cycle of the read
        total = 0;
        n     = 0;
        fork
            begin
                @(posedge eth_clk);
                #1;
                eth_events[3] = 1'b1;
                repeat (400) begin
                    @(posedge eth_clk);
                    n = n + 1;
                end
                #1;
                eth_events[3] = 1'b0;
            end
            begin
                repeat (30) begin
                    bus_op(1'b0, 16'h004C, 0);
                    total = total + rd;
                end
            end
        join
        expect_read(16'h004C, 400 - total, 0);

        // Saturation
        regs_eth.eth_count[1] = 32'hFFFFFFF0;
        @(posedge eth_clk);
        #1;
        eth_events[1] = 1'b1;
        repeat (40) @(posedge eth_clk);
        #1;
        eth_events[1] = 1'b0;
        expect_read(16'h0044, 32'hFFFFFFFF, 0);
        expect_read(16'h0044, 32'd0, 0);

        // ====================================================================
        // Engine counters
        // ====================================================================
        $display("-- engine counters");

        // Every input high for 300 cycles and input j for 300 + j: all at the
        // maximum rate for more than a sweep, and each count tells its index
        @(posedge engine_clk);
        #1;
        link_events     = {15{1'b1}};
        engine_events   = {144{1'b1}};
        vote_primitive  = 1'b1;
        readout_events  = 4'hF;
        vote_strobe     = 1'b1;
        vote_duplicates = 5'd31;
        for (n = 0; n < 300 + 164; n = n + 1) begin
            @(posedge engine_clk);
            #1;
            if (n == 299) begin
                vote_strobe     = 1'b0;
                vote_duplicates = 5'd0;
            end
            for (i = 0; i < 164; i = i + 1)
                if (n == 299 + i) begin
                    if (i < 15) link_events[i] = 1'b0;
                    else if (i < 159) engine_events[i - 15] = 1'b0;
                    else if (i == 159) vote_primitive = 1'b0;
                    else readout_events[i - 160] = 1'b0;
                end
        end
        for (k = 0; k < 3; k = k + 1)
            for (i = 0; i < 5; i = i + 1)
                expect_read(16'h0200 + 32 * k + 4 * i, 300 + 5 * k + i, 0);
        for (k = 0; k < 24; k = k + 1)
            for (i = 0; i < 6; i = i + 1)
                expect_read(16'h1000 + 32 * k + 4 * i, 300 + 15 + 6 * k + i, 0);
        expect_read(16'h2000, 300 + 159, 0);
        expect_read(16'h2004, 300 * 31, 0);
        for (i = 0; i < 4; i = i + 1)
            expect_read(16'h2100 + 4 * i, 300 + 160 + i, 0);
        check(pre_max <= SINGLE_LIMIT, "one-bit pre-counters stay within the sweep bound");
        check(amount_max <= AMOUNT_LIMIT, "duplicate pre-counter stays within the sweep bound");
        check(pre_max >= 160, "pre-counters were driven close to their bound");
        $display("   largest pre-counts %0d (bound %0d) and %0d (bound %0d)",
                 pre_max, SINGLE_LIMIT, amount_max, AMOUNT_LIMIT);
        expect_read(16'h0200, 0, 0);
        expect_read(16'h12F4, 0, 0);
        expect_read(16'h2004, 0, 0);

        // Clear on read while the counter increments every cycle
        total = 0;
        fork
            begin
                @(posedge engine_clk);
                #1;
                engine_events[6 * 5 + 2] = 1'b1;
                repeat (3000) @(posedge engine_clk);
                #1;
                engine_events[6 * 5 + 2] = 1'b0;
            end
            begin
                repeat (12) begin
                    bus_op(1'b0, 16'h1000 + 32 * 5 + 8, 0);
                    total = total + rd;
                end
            end
        join
        bus_op(1'b0, 16'h1000 + 32 * 5 + 8, 0);
        total = total + rd;
        check(total == 3000, "reads during increments sum to every event");
        if (total != 3000)
            $display("   reads summed to %0d of 3000", total);

        // Saturation of a swept counter
        wait (regs_engine.counters.sweep == 8'd100);
        #1;
        regs_engine.counters.counts[10] = 32'hFFFFFF00;
        regs_engine.counters.counts[164] = 32'hFFFFFF00;
        @(posedge engine_clk);
        #1;
        link_events[10] = 1'b1;
        vote_strobe     = 1'b1;
        vote_duplicates = 5'd31;
        repeat (600) @(posedge engine_clk);
        #1;
        link_events[10] = 1'b0;
        vote_strobe     = 1'b0;
        vote_duplicates = 5'd0;
        expect_read(16'h0200 + 64, 32'hFFFFFFFF, 0);
        expect_read(16'h2004, 32'hFFFFFFFF, 0);
        expect_read(16'h0200 + 64, 32'd0, 0);

        // ====================================================================
        // Handshake to the engine domain
        // ====================================================================
        $display("-- handshake");

        // Clock stopped: timeout, and the write is never applied
        @(posedge engine_clk);
        engine_run = 1'b0;
        bus_op(1'b1, 16'h0010, 32'd111);
        check(st == 2'd1, "write with the engine clock stopped times out");
        check(bus_cycles >= TIMEOUT && bus_cycles <= BUS_LIMIT, "timeout after 1,024 eth cycles");
        wait_eth(100);
        engine_run = 1'b1;
        wait_eth(400);
        expect_read(16'h0010, 32'd500, 0);

        // Held in reset: timeout, never applied after the reset ends
        engine_rst = 1'b1;
        bus_op(1'b1, 16'h0010, 32'd222);
        check(st == 2'd1, "write with the engine domain in reset times out");
        release_engine;
        wait_eth(400);
        expect_read(16'h0010, 32'd500, 0);

        // Request raised while the reset is held and still up when it ends
        engine_rst = 1'b1;
        fork
            bus_op(1'b1, 16'h0014, 32'd33);
            begin
                wait (engine_req);
                repeat (3) @(posedge eth_clk);
                release_engine;
            end
        join
        check(st == 2'd1, "request raised during the reset times out");
        wait_eth(400);
        expect_read(16'h0014, 32'd16, 0);

        // Reset released in the cycles around the rise of a request: the
        // status tells exactly whether the write was applied, and the next
        // request completes
        errors = 0;
        for (offset = 0; offset <= 10; offset = offset + 1) begin
            engine_rst = 1'b1;
            wait_eth(30);
            fork
                bus_op(1'b1, 16'h0014, 32'd40 + offset);
                begin
                    repeat (offset) @(posedge eth_clk);
                    @(negedge engine_clk);
                    engine_rst = 1'b0;
                end
            join
            value = st;
            bus_op(1'b0, 16'h0014, 32'd0);
            was_applied = rd == 32'd40 + offset;
            if (st !== 2'd0 || (value == 0) != was_applied || (!was_applied && rd != 16)) begin
                errors = errors + 1;
                $display("   release %0d cycles in: status %0d, read back %0d", offset, value, rd);
            end
            if (offset == 0 || offset == 10)
                check(value == (offset == 0 ? 0 : 1), "reset ending well before or after the rise");
            expect_write(16'h0014, 32'd16, 0);
        end
        check(errors == 0, "status matches the effect for requests around the reset end");

        // Late acknowledge: the clock slows so that the answer to a read of
        // ACCEPT_LATENCY arrives after the timeout, while a read of WINDOW is
        // outstanding. The stale answer must be discarded.
        engine_half = 1000.0;
        @(posedge engine_clk);
        bus_op(1'b0, 16'h0010, 32'd0);
        check(st == 2'd1, "slow target: first read times out");
        n = engine_ack_toggle;
        fork
            bus_op(1'b0, 16'h0014, 32'd0);
            begin
                wait (engine_ack_toggle != n);
                engine_half = 6.25;
            end
        join
        check(st == 2'd0 && rd == 32'd16, "late acknowledge discarded, next read completes");
        if (st != 0 || rd != 16)
            $display("   second read gave %0d status %0d", rd, st);
        expect_read(16'h0010, 32'd500, 0);

        // Tag wrap-around
        for (i = 0; i < 40; i = i + 1) begin
            expect_write(16'h0010, 32'd600 + i, 0);
            expect_read(16'h0010, 32'd600 + i, 0);
        end
        check(tag_errors == 0 && tags_seen > 80, "tags run 1 to 15 and wrap without 0");
        check(hold_errors == 0, "address and data held while the request is up");
        expect_write(16'h0010, 32'd500, 0);

        // ====================================================================
        // Spy
        // ====================================================================
        $display("-- spy");
        for (k = 0; k < 4; k = k + 1) begin
            for (n = 0; n < ((k == 0 || k == 3) ? 2 : 1); n = n + 1) begin
                // Start some 300 crossings ahead, across an orbit end when re-armed
                if (k < 3) begin
                    wait (spy_counting[k] == 1);
                    start_orbit = spy_orbit[k];
                    start_cross = spy_cross[k];
                    offset      = start_frame[k];
                end else begin
                    start_orbit = prim_orbit;
                    start_cross = prim_crossing;
                end
                position = start_orbit * ORBIT + start_cross + 300;
                if (n == 1) begin
                    total    = position;
                    position = (position / ORBIT + 1) * ORBIT - 500;
                    if (position < total)
                        position = position + ORBIT;
                end
                start_orbit = position / ORBIT;
                start_cross = position % ORBIT;
                expect_write(16'h0020, {start_orbit[19:0], start_cross[11:0]}, 0);
                expect_write(16'h001C, 32'd4 | k, 0);
                expect_read(16'h0024, 32'd1, 0);
                expect_read(16'h8000, 32'd0, 0);
                wait_cycles = 0;
                rd = 0;
                while (rd[2] == 1'b0 && wait_cycles < 2000) begin
                    wait_eth(200);
                    bus_op(1'b0, 16'h0024, 0);
                    wait_cycles = wait_cycles + 1;
                end
                check(rd == 32'd4, "spy done after its frames");
                errors = 0;
                for (i = 0; i < SPY_FRAMES; i = i + 1) begin
                    position = start_orbit * ORBIT + start_cross + i;
                    expected = k < 3 ? spy_expected(k, offset + position) : prim_expected(position);
                    bus_op(1'b0, 16'h8000 + 4 * i, 0);
                    if (rd !== expected || st !== 0) begin
                        if (errors < 5)
                            $display("   source %0d frame %0d: %h, expected %h", k, i, rd, expected);
                        errors = errors + 1;
                    end
                end
                check(errors == 0, "spy frames match their source from the start position");
            end
        end

        // ====================================================================
        // Wire rates
        // ====================================================================
        $display("-- rates");

        // Gates of one orbit: two consecutive gates of every link, read
        // while the next gate runs, with link 0's hits masked. Link 0 gets a
        // bad orbit frame and link 1 a loss and relock inside these gates.
        expect_write(16'h0100, 32'd0, 0);
        expect_write(16'h0104, 32'd0, 0);
        bad_orbit[0] = src_orbit[0] + 1;
        drop_from[1] = src_frames[1] + 500;
        drop_to[1]   = drop_from[1] + 400;
        check_all_rates;
        check_all_rates;
        expect_write(16'h0100, 32'hFFFFFFFF, 0);
        expect_write(16'h0104, 32'hFFFFFFFF, 0);

        // Gates of three orbits, taken at the start of the next gate
        rate_setting = 3;
        expect_write(16'h0018, 32'd3, 0);
        check_all_rates;
        check_all_rates;

        // ====================================================================
        // Handshake to an rx domain
        // ====================================================================
        $display("-- rx handshake");
        @(posedge rx_clk[2]);
        rx_run[2] = 1'b0;
        bus_op(1'b0, 16'h4204, 0);
        check(st == 2'd1, "rate read with the rx clock stopped times out");
        rx_run[2] = 1'b1;
        rx_rst[2] = 1'b1;
        wait_eth(10);
        bus_op(1'b0, 16'h4204, 0);
        check(st == 2'd1, "rate read with the rx domain in reset times out");
        @(negedge rx_clk[2]) rx_rst[2] = 1'b0;
        wait_eth(20);
        expect_read(16'h4204, 32'd0, 0);
        expect_read(16'h4104, exp_frozen[64 + 1], 0);

        // Request raised during a reset that began with the line seen low,
        // so that the synchronizer's reset value, not the sample that it
        // held, keeps the request out; the reset ends before the timeout
        rx_rst[2] = 1'b1;
        fork
            bus_op(1'b0, 16'h4204, 0);
            begin
                wait (rx_req[2]);
                repeat (3) @(posedge eth_clk);
                @(negedge rx_clk[2]) rx_rst[2] = 1'b0;
            end
        join
        check(st == 2'd1, "rate read raised during a reset that began with the line low times out");
        wait_eth(20);
        expect_read(16'h4204, 32'd0, 0);

        // ====================================================================
        // Reset of the eth domain
        // ====================================================================
        $display("-- eth reset");

        // A read after each of two resets: the second must not reuse the tag
        // that the engine domain took last, and no spy source is armed by
        // a reset of its arm toggles' domain
        errors = 0;
        for (i = 0; i < 2; i = i + 1) begin
            @(negedge eth_clk) eth_rst = 1'b1;
            wait_eth(4);
            @(negedge eth_clk) eth_rst = 1'b0;
            wait_eth(20);
            bus_op(1'b0, 16'h0010, 32'd0);
            if (st !== 2'd0 || rd !== 32'd500)
                errors = errors + 1;
        end
        check(errors == 0, "engine read after each eth reset answered");
        check(tag_errors == 0, "tags run on through an eth reset");
        check(!spy.g_link[1].capture.armed && !spy.g_link[2].capture.armed,
              "an eth reset arms no spy source");

        wait (burst_done);
        check(burst_errors == 0 && burst_gates == BURST_GATES,
              "hits in consecutive cycles on one wire all counted in every gate");

        // ====================================================================
        // Summary
        // ====================================================================
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "FAIL");
        $finish;
    end

    // ========================================================================
    // Expected spy words
    // ========================================================================

    function [31:0] spy_expected;
        input integer link;
        input integer position;
        integer orbit;
        integer crossing;
        integer frame;
        reg [23:0] payload;
        reg        hit_now;
        reg [31:0] lanes;
        begin
            frame    = position;
            orbit    = frame / ORBIT;
            crossing = frame % ORBIT;
            payload  = payload_of(link, orbit, crossing);
            hit_now  = good_frame(link, frame) && has_hit(link, orbit, crossing);
            if (hit_now)
                payload[23:18] = channel_of(link, orbit, crossing);
            lanes = lanes_of(payload, hit_now, crossing == 0);
            spy_expected = {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
        end
    endfunction

    function good_frame;
        input integer link;
        input integer frame;
        begin
            good_frame = !(frame >= drop_from[link] && frame < drop_to[link])
                      && !(frame % ORBIT == 0 && frame / ORBIT == bad_orbit[link])
                      && ((frame % ORBIT) % 997) != 500;
        end
    endfunction

    function [31:0] prim_expected;
        input integer position;
        integer orbit;
        integer crossing;
        reg [23:0] word;
        begin
            orbit    = position / ORBIT;
            crossing = position % ORBIT;
            word     = prim_word_of(orbit, crossing);
            prim_expected = {word[23:22] != 2'b00, crossing == 0, 6'd0, word};
        end
    endfunction

    // ========================================================================
    // Rate check
    // ========================================================================

    // Waits for the next gate end of every link and reads its 64 rates
    // while the following gate runs
    task check_all_rates;
        integer closed [0:2];
        integer link;
        integer channel;
        integer bad;
        begin
            for (link = 0; link < 3; link = link + 1)
                closed[link] = exp_closed[link];
            bad = 0;
            for (link = 0; link < 3; link = link + 1) begin
                // A link whose gate ended again while others were read
                // is taken at its next gate end
                wait (exp_closed[link] != closed[link]);
                if (exp_closed[link] != closed[link] + 1) begin
                    closed[link] = exp_closed[link];
                    wait (exp_closed[link] != closed[link]);
                end
                closed[link] = exp_closed[link] - 1;
                wait_eth(50);
                for (channel = 0; channel < 64; channel = channel + 1) begin
                    bus_op(1'b0, 16'h4000 + 256 * link + 4 * channel, 0);
                    if (rd !== exp_frozen[64*link + channel] || st !== 0) begin
                        if (bad < 4)
                            $display("   link %0d channel %0d: %0d, expected %0d", link, channel, rd,
                                     exp_frozen[64*link + channel]);
                        bad = bad + 1;
                    end
                end
                if (exp_closed[link] != closed[link] + 1)
                    bad = bad + 1000;
            end
            check(bad == 0, "rates of the last closed gate, read during the next");
            check(exp_length[0] == rate_setting, "gate length taken at the gate start");
        end
    endtask

endmodule
