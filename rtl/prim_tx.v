// ============================================================================
// prim_tx.v  Primitive flags, framing, scrambler and output gearing
// ============================================================================

module prim_tx #(
    // SCLK cycles from the cycle in which D0..D3 are presented to the cycle
    // in which D0 is on the pin, 1 or 2
    parameter integer ODDR_LATENCY = 2
) (
    input  wire        clk,
    input  wire        tx_eclk,
    input  wire        tx_rst,
    input  wire        rst,

    input  wire [15:0] count_next,
    input  wire        phase_next,
    input  wire [11:0] orbit_crossing,
    input  wire        sync_ok,
    input  wire        resync_clear,
    input  wire [2:0]  frame_ok,

    input  wire [1:0]  prim_quality,
    input  wire [4:0]  prim_group,
    input  wire [4:0]  prim_angle,
    input  wire [3:0]  prim_count,
    input  wire [2:0]  prim_links,

    output reg  [23:0] word,
    output reg  [15:0] word_cross,
    output reg         word_valid,

    output wire [3:0]  prim_data,
    output wire        prim_clk
);

    // The primitive of crossing n is held from phase 1 of crossing n+38.
    // It is framed in that phase, and the frame leaves from phase 0 of n+40.
    localparam integer DECIDE       = 38;
    localparam integer SERIAL_DELAY = 2 - ODDR_LATENCY;

    // ========================================================================
    // Own copy of the count and phase
    // ========================================================================

    reg [15:0] cross_count;
    reg        cross_phase;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cross_count <= 16'd0;
            cross_phase <= 1'b0;
        end else begin
            cross_count <= count_next;
            cross_phase <= phase_next;
        end
    end

    // ========================================================================
    // Count start
    // ========================================================================

    // The count passes each of these values once after it starts. Frame 0
    // is read at crossing 8, and crossing 0 is decided at crossing 38.
    reg frames_started;
    reg counted;

    always @(posedge clk) begin
        if (rst) begin
            frames_started <= 1'b0;
            counted        <= 1'b0;
        end else begin
            if (sync_ok && cross_phase && cross_count == 16'd7)
                frames_started <= 1'b1;
            if (sync_ok && !cross_phase && cross_count == DECIDE[15:0])
                counted <= 1'b1;
        end
    end

    // ========================================================================
    // Link frame history
    // ========================================================================

    // Frames before the count start are never flagged. During phase 0 of
    // crossing C bit i holds frame C-9-i, so bits 9..29 are frames n+20 .. n
    // of the crossing decided in phase 1.
    reg [3*30-1:0] link_history;
    reg [2:0]      window_bad;
    integer        link;

    always @(posedge clk) begin
        for (link = 0; link < 3; link = link + 1) begin
            if (rst) begin
                link_history[30*link +: 30] <= {30{1'b1}};
                window_bad[link]            <= 1'b0;
            end else if (!cross_phase) begin
                link_history[30*link +: 30] <= {link_history[30*link +: 29],
                                                frame_ok[link] || !frames_started};
                window_bad[link]            <= ~&link_history[30*link + 9 +: 21];
            end
        end
    end

    // ========================================================================
    // Resynchronization window
    // ========================================================================

    // During phase 1 of crossing C bit i is set when the clear came at C-i.
    // Crossings [C0-36, C0+17) are decided at C - C0 in [2, 55).
    reg [54:0] resync_history;

    always @(posedge clk) begin
        if (rst)
            resync_history <= 55'd0;
        else if (!cross_phase)
            resync_history <= {resync_history[53:0], resync_clear};
    end

    // ========================================================================
    // Primitive word, phase 1 of crossing n+38
    // ========================================================================

    wire        flagged   = !counted || |resync_history[54:2];
    wire        has_prim  = !flagged && prim_quality != 2'd0;
    wire        link_flag = has_prim ? |(window_bad & prim_links) : |window_bad;
    wire [15:0] crossing  = cross_count - DECIDE[15:0];

    // Before the count start every frame carries 000008 with the orbit-frame
    // keystream
    wire [23:0] word_next = !sync_ok ? 24'h000008
                          : {has_prim ? {prim_quality, prim_group, prim_angle, prim_count} : 16'd0,
                             3'b000, link_flag, flagged, crossing[2:0]};

    always @(posedge clk) begin
        if (rst) begin
            word       <= 24'd0;
            word_cross <= 16'd0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= cross_phase && sync_ok;
            if (cross_phase) begin
                word       <= word_next;
                word_cross <= crossing;
            end
        end
    end

    // ========================================================================
    // Scrambler, PRBS23 x^23 + x^18 + 1
    // ========================================================================

    // Returns {state after 24 steps, keystream}; keystream bit 23 is the
    // first output and covers payload bit 23.
    function [46:0] prbs24;
        input [22:0] state;
        reg   [22:0] s;
        reg   [23:0] stream;
        reg          bit_out;
        integer      i;
        begin
            s = state;
            for (i = 0; i < 24; i = i + 1) begin
                bit_out      = s[22] ^ s[17];
                stream[23-i] = bit_out;
                s            = {s[21:0], bit_out};
            end
            prbs24 = {s, stream};
        end
    endfunction

    // Scrambler state at the start of orbit position p
    function [22:0] state_at;
        input integer position;
        integer       i;
        begin
            state_at = {23{1'b1}};
            for (i = 0; i < 24 * position; i = i + 1)
                state_at = {state_at[21:0], state_at[22] ^ state_at[17]};
        end
    endfunction

    localparam [22:0] STATE_0 = state_at(0);
    localparam [22:0] STATE_1 = state_at(1);
    localparam [22:0] STATE_2 = state_at(2);
    localparam [22:0] STATE_3 = state_at(3);
    localparam [22:0] STATE_4 = state_at(4);
    localparam [22:0] STATE_5 = state_at(5);
    localparam [22:0] STATE_6 = state_at(6);
    localparam [22:0] STATE_7 = state_at(7);

    // The frame decided now leaves in period C+2. The count starts in phase
    // 1 of crossing 1 or later, after the frames of its first periods have
    // left, so the first synchronized frame takes its state from the table
    // of the first orbit positions.
    reg  [22:0] scrambler;
    reg         was_synced;
    reg  [22:0] start_state;
    wire [11:0] position    = orbit_crossing == 12'd3562 ? 12'd0
                            : orbit_crossing == 12'd3563 ? 12'd1 : orbit_crossing + 12'd2;
    wire        orbit_frame = sync_ok && position == 12'd0;

    always @(*) begin
        case (position[2:0])
            3'd0:    start_state = STATE_0;
            3'd1:    start_state = STATE_1;
            3'd2:    start_state = STATE_2;
            3'd3:    start_state = STATE_3;
            3'd4:    start_state = STATE_4;
            3'd5:    start_state = STATE_5;
            3'd6:    start_state = STATE_6;
            default: start_state = STATE_7;
        endcase
    end

    wire [22:0] state_now = !sync_ok || orbit_frame ? STATE_0
                          : !was_synced              ? start_state : scrambler;
    wire [46:0] prbs      = prbs24(state_now);

    always @(posedge clk) begin
        if (rst) begin
            scrambler  <= STATE_0;
            was_synced <= 1'b0;
        end else if (cross_phase) begin
            scrambler  <= prbs[46:24];
            was_synced <= sync_ok;
        end
    end

    // ========================================================================
    // Framing phase
    // ========================================================================

    // The framing and the output cells take the transmit start-up reset
    // alone, so a frame leaves every period through an engine reset. The
    // phase runs free and takes the count's phase once, in the cycle after
    // sync_ok rises. sync_seen is not cleared by the engine reset, so the
    // reset can never take the choice.
    reg frame_phase;
    reg sync_seen;

    always @(posedge clk or posedge tx_rst) begin
        if (tx_rst) begin
            frame_phase <= 1'b0;
            sync_seen   <= 1'b0;
        end else begin
            frame_phase <= sync_ok && !sync_seen ? !cross_phase : !frame_phase;
            sync_seen   <= sync_ok;
        end
    end

    // ========================================================================
    // Frame build
    // ========================================================================

    // Lane k byte, MSB first: header h, ~h, scrambled payload [23-6k:18-6k].
    // Lanes 0 and 2 carry the valid flag, lanes 1 and 3 the orbit flag.
    // Outside the count the frame is the pre-count frame, which needs no
    // state of the engine domain.
    localparam [46:0] IDLE_PRBS    = prbs24(STATE_0);
    localparam [23:0] IDLE_PAYLOAD = 24'h000008 ^ IDLE_PRBS[23:0];

    wire [23:0] payload = word_next ^ prbs[23:0];
    wire        valid   = sync_ok && has_prim;

    // Each flag is one flip-flop that drives both its header bits and both
    // its lanes, so the lanes always agree
    reg        frame_valid;
    reg        frame_orbit;
    reg [23:0] frame_payload;

    always @(posedge clk or posedge tx_rst) begin
        if (tx_rst) begin
            frame_valid   <= 1'b0;
            frame_orbit   <= 1'b0;
            frame_payload <= IDLE_PAYLOAD;
        end else if (frame_phase) begin
            frame_valid   <= valid;
            frame_orbit   <= orbit_frame;
            frame_payload <= payload;
        end
    end

    // Lane 0 in bits 31:24
    wire [31:0] frame = {frame_valid, ~frame_valid, frame_payload[23:18],
                         frame_orbit, ~frame_orbit, frame_payload[17:12],
                         frame_valid, ~frame_valid, frame_payload[11:6],
                         frame_orbit, ~frame_orbit, frame_payload[5:0]};

    // ========================================================================
    // Gearing to the ODDRX2F inputs
    // ========================================================================

    // The first nibble of every lane of frame n is offered in phase 0 of
    // crossing n+39 and the second in phase 1. The delay line brings the
    // first one to the pin at phase 0 of n+40. Nibble bit 3 is D0 and leaves
    // first.
    reg [15:0] nibbles;
    integer    lane;

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1)
            nibbles[4*lane +: 4] = frame_phase ? frame[8*(3-lane)     +: 4]
                                               : frame[8*(3-lane) + 4 +: 4];
    end

    wire [15:0] gear;

    generate
        if (SERIAL_DELAY == 0) begin : g_direct
            assign gear = nibbles;
        end else begin : g_delay
            reg [15:0] stage [0:SERIAL_DELAY-1];
            integer    step;
            always @(posedge clk) begin
                stage[0] <= nibbles;
                for (step = 1; step < SERIAL_DELAY; step = step + 1)
                    stage[step] <= stage[step-1];
            end
            assign gear = stage[SERIAL_DELAY-1];
        end
    endgenerate

    genvar pin;
    generate
        for (pin = 0; pin < 4; pin = pin + 1) begin : g_lane
            ODDRX2F lane_oddr (
                .SCLK (clk),
                .ECLK (tx_eclk),
                .RST  (tx_rst),
                .D0   (gear[4*pin + 3]),
                .D1   (gear[4*pin + 2]),
                .D2   (gear[4*pin + 1]),
                .D3   (gear[4*pin]),
                .Q    (prim_data[pin])
            );
        end
    endgenerate

    // Forwarded clock, high in the first and third bit of every SCLK cycle
    ODDRX2F clock_oddr (
        .SCLK (clk),
        .ECLK (tx_eclk),
        .RST  (tx_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (prim_clk)
    );

endmodule
