// ============================================================================
// link_rx.v  Front-end link receiver and crossing FIFO
// ============================================================================

/* verilator lint_off UNUSEDPARAM */
module link_rx #(
    parameter LINK = 0
) (
/* verilator lint_on UNUSEDPARAM */
    input  wire        rx_eclk,
    input  wire        rx_sclk,
    input  wire        rx_rst,
    input  wire [3:0]  rx_data,
    output reg         rx_frame_strobe,
    output reg  [31:0] rx_frame,
    output reg         rx_frame_bad,
    output reg         rx_hit_valid,
    output reg  [23:0] rx_hit,
    output reg         rx_overflow,
    output wire [3:0]  rx_lane_locked,
    output wire [27:0] rx_lane_tap,
    output reg         rx_link_run,

    input  wire        clk,
    input  wire        rst,
    input  wire        sync_ok,
    input  wire        cross_phase,
    input  wire [15:0] cross_count,
    input  wire [11:0] orbit_crossing,
    input  wire [63:0] wire_enable,
    output reg         frame_ok,
    output reg         frame_missing,
    output reg         hit_valid,
    output reg  [23:0] hit,
    output reg         hit_enabled,
    output reg  [15:0] hit_cross,
    output reg         late_pulse,
    output reg         stale_pulse,
    output reg         bad_pulse,
    output reg         missing_pulse,
    output reg         relock_pulse,
    output reg         link_up
);

    localparam [11:0] ORBIT_LAST = 12'd3563;
    localparam [22:0] PRBS_SEED  = 23'h7fffff;
    localparam [1:0]  L_IDLE     = 2'd0;
    localparam [1:0]  L_ALIGN    = 2'd1;
    localparam [1:0]  L_WAIT     = 2'd2;
    localparam [1:0]  L_RUN      = 2'd3;

    // ------------------------------------------------------------------------
    // Scrambler and CRC
    // ------------------------------------------------------------------------
    // The last 23 bits of a keystream are the generator state for the next one
    function [23:0] prbs_keystream;
        input [22:0] state;
        integer n;
        reg [22:0] s;
        reg [23:0] k;
        begin
            s = state;
            for (n = 0; n < 24; n = n + 1) begin
                k[23 - n] = s[22] ^ s[17];
                s = {s[21:0], s[22] ^ s[17]};
            end
            prbs_keystream = k;
        end
    endfunction

    function [2:0] crc3;
        input [20:0] data;
        integer n;
        reg [2:0] c;
        reg       feedback;
        begin
            c = 3'd0;
            for (n = 20; n >= 0; n = n - 1) begin
                feedback = data[n] ^ c[2];
                c = {c[1], c[0] ^ feedback, feedback};
            end
            crc3 = c;
        end
    endfunction

    // CRC check term of a keystream; the CRC is linear, so the check on the
    // scrambled word is compared against this instead of descrambling first
    function [2:0] keystream_check;
        input [23:0] k;
        begin
            keystream_check = crc3(k[23:3]) ^ k[2:0];
        end
    endfunction

    localparam [23:0] SEED_KEYSTREAM = prbs_keystream(PRBS_SEED);
    localparam [2:0]  SEED_CHECK     = keystream_check(SEED_KEYSTREAM);

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    reg        lane_strobe;
    reg  [3:0] extract_age [0:3];
    wire [7:0] lane_word   [0:3];
    wire [2:0] lane_offset [0:3];
    wire [3:0] lane_locked;

    always @(posedge rx_sclk or posedge rx_rst)
        if (rx_rst)
            lane_strobe <= 1'b0;
        else
            lane_strobe <= !lane_strobe;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            link_lane data_lane (
                .rx_eclk     (rx_eclk),
                .rx_sclk     (rx_sclk),
                .rx_rst      (rx_rst),
                .pin         (rx_data[k]),
                .lane_strobe (lane_strobe),
                .extract_age (extract_age[k]),
                .word        (lane_word[k]),
                .offset      (lane_offset[k]),
                .locked      (lane_locked[k]),
                .tap         (rx_lane_tap[7 * k +: 7])
            );
        end
    endgenerate

    assign rx_lane_locked = lane_locked;

    // ------------------------------------------------------------------------
    // Deskew
    // ------------------------------------------------------------------------
    // Each lane's offset is taken relative to lane 1 within -4..+3 bits, so a
    // lane more than three sampled bits away from lane 1 decodes a frame off.
    // The latest lane is then taken in the cycle its last bit leaves the
    // gearing, which may be the other phase of the lane strobe.
    reg  [2:0] skew       [0:3];
    reg  [2:0] skew_held  [0:3];
    reg  [3:0] skew_age   [0:3];
    reg  [2:0] skew_low;
    reg  [2:0] skew_min;
    reg  [2:0] skew_least;
    reg  [2:0] skew_base;
    integer    m;

    // lane 1 sits at 4, so the minimum is 4 or below
    always @* begin
        for (m = 0; m < 4; m = m + 1)
            skew[m] = lane_offset[m] - lane_offset[1] + 3'd4;
        skew_low = skew[0] < skew[2] ? skew[0] : skew[2];
        if (skew[3] < skew_low)
            skew_low = skew[3];
        skew_min = skew_low[2] ? 3'd4 : skew_low;
    end

    // The skews and their minimum are registered, so the ages lag the lane
    // offsets by a cycle. They are taken only while every lane is locked,
    // and a locked lane's offset has not changed for at least 63 lane
    // strobes. The reset value is that of equal offsets.
    always @(posedge rx_sclk or posedge rx_rst)
        if (rx_rst) begin
            for (m = 0; m < 4; m = m + 1)
                skew_held[m] <= 3'd4;
            skew_least <= 3'd4;
        end else begin
            for (m = 0; m < 4; m = m + 1)
                skew_held[m] <= skew[m];
            skew_least <= skew_min;
        end

    always @* begin
        skew_base = lane_offset[1] + skew_least;
        for (m = 0; m < 4; m = m + 1)
            skew_age[m] = {2'b00, skew_base[1:0]} + {1'b0, skew_held[m] - skew_least};
    end

    // ------------------------------------------------------------------------
    // Framing and checks
    // ------------------------------------------------------------------------
    reg  [1:0]  link_state;
    reg  [1:0]  link_next;
    reg  [1:0]  settle;
    reg         flip;
    reg         decode_now;
    reg  [11:0] frame;
    reg         frame_zero;
    reg  [23:0] keystream;
    reg  [2:0]  check;

    wire [7:0]  w0 = lane_word[0];
    wire [7:0]  w1 = lane_word[1];
    wire [7:0]  w2 = lane_word[2];
    wire [7:0]  w3 = lane_word[3];
    wire        all_locked = &lane_locked;
    wire        headers_ok = (w0[7] ^ w0[6]) & (w1[7] ^ w1[6])
                           & (w2[7] ^ w2[6]) & (w3[7] ^ w3[6]);
    wire        pairs_ok   = w0[7] == w2[7] && w1[7] == w3[7];
    wire        valid_flag = w0[7];
    wire        orbit_flag = w1[7];
    wire [23:0] scrambled  = {w0[5:0], w1[5:0], w2[5:0], w3[5:0]};
    wire [23:0] payload    = scrambled ^ keystream;
    wire        crc_ok     = (crc3(scrambled[23:3]) ^ scrambled[2:0]) == check;
    wire        orbit_ok   = orbit_flag == frame_zero;
    wire        framed     = headers_ok && pairs_ok;
    wire        bad        = !framed || !orbit_ok || (valid_flag && !crc_ok);
    wire        start      = link_state == L_WAIT && framed && orbit_flag;
    wire        take       = decode_now && (link_state == L_RUN || start);
    wire        orbit_misplaced = link_state == L_RUN && framed && orbit_flag && !frame_zero;
    wire        orbit_end  = frame == ORBIT_LAST;
    wire [32:0] entry      = {valid_flag && !bad, bad, orbit_flag, payload, frame[5:0]};
    wire        fifo_open;
    wire        fifo_full;

    always @* begin
        link_next = link_state;
        if (!all_locked)
            link_next = L_IDLE;
        else
            case (link_state)
                L_IDLE:
                    link_next = L_ALIGN;

                L_ALIGN:
                    if (decode_now && settle == 2'd1)
                        link_next = L_WAIT;

                L_WAIT:
                    if (decode_now && start)
                        link_next = L_RUN;

                default:
                    // orbit flag off count 0: frame again at the next one,
                    // while a missing flag at count 0 only makes a bad frame
                    if (decode_now && orbit_misplaced)
                        link_next = L_WAIT;
            endcase
    end

    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            link_state <= L_IDLE;
            settle     <= 2'd0;
            flip       <= 1'b0;
            decode_now <= 1'b0;
            for (m = 0; m < 4; m = m + 1)
                extract_age[m] <= 4'd0;
        end else begin
            link_state <= link_next;
            decode_now <= lane_strobe ^ flip;

            if (!all_locked) begin
                flip <= 1'b0;
                for (m = 0; m < 4; m = m + 1)
                    extract_age[m] <= {1'b0, lane_offset[m]};
            end else if (link_state == L_IDLE) begin
                flip   <= !skew_base[2];
                settle <= 2'd0;
                for (m = 0; m < 4; m = m + 1)
                    extract_age[m] <= skew_age[m];
            end else if (link_state == L_ALIGN && decode_now)
                settle <= settle + 2'd1;
        end
    end

    // The run state leaves through a register of its own, loaded with the
    // next state, so the units that read it never pull the state logic
    // away from the lanes.
    always @(posedge rx_sclk or posedge rx_rst)
        if (rx_rst)
            rx_link_run <= 1'b0;
        else
            rx_link_run <= link_next == L_RUN;

    // frame count and keystream of the frame under decode
    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            frame      <= 12'd0;
            frame_zero <= 1'b1;
            keystream  <= SEED_KEYSTREAM;
        end else if (take && !orbit_misplaced && !orbit_end) begin
            frame      <= frame + 12'd1;
            frame_zero <= 1'b0;
            keystream  <= prbs_keystream(keystream[22:0]);
        end else if (take || link_state != L_RUN) begin
            frame      <= 12'd0;
            frame_zero <= 1'b1;
            keystream  <= SEED_KEYSTREAM;
        end
    end

    // The check term follows the keystream one cycle later, to keep the CRC
    // tree off the keystream's own path. Frames are taken on alternate
    // cycles only, so the keystream of a taken frame has held for a cycle.
    always @(posedge rx_sclk or posedge rx_rst)
        if (rx_rst)
            check <= SEED_CHECK;
        else
            check <= keystream_check(keystream);

    // raw stream for rate counters and spy
    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            rx_frame_strobe <= 1'b0;
            rx_frame        <= 32'd0;
            rx_frame_bad    <= 1'b1;
            rx_hit_valid    <= 1'b0;
            rx_hit          <= 24'd0;
            rx_overflow     <= 1'b0;
        end else begin
            rx_frame_strobe <= decode_now;
            rx_overflow     <= take && (!fifo_open || fifo_full);
            rx_hit_valid    <= take && valid_flag && !bad;
            if (decode_now) begin
                rx_frame     <= {w0, w1, w2, w3};
                rx_frame_bad <= !take || bad;
                rx_hit       <= payload;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Crossing FIFO
    // ------------------------------------------------------------------------
    wire        head_valid;
    wire [32:0] head;
    wire        fifo_ready;
    reg         pop;

    async_fifo #(
        .WIDTH     (33),
        .ADDR_BITS (9)
    ) crossing_fifo (
        .wr_clk   (rx_sclk),
        .wr_rst   (rx_rst),
        .wr_en    (take),
        .wr_data  (entry),
        .wr_open  (fifo_open),
        .wr_full  (fifo_full),
        .rd_clk   (clk),
        .rd_rst   (rst),
        .rd_pop   (pop),
        .rd_valid (head_valid),
        .rd_data  (head),
        .rd_open  (fifo_ready)
    );

    // ------------------------------------------------------------------------
    // Engine side
    // ------------------------------------------------------------------------
    // The frame for crossing C is chosen in phase 1 of C-1, which sees the
    // expected frame (C-8 in orbit) and the count C-2 loaded in phase 1 of
    // C-2. A stale head is dropped in phase 0, so up to two entries leave
    // per crossing.
    reg  [11:0] expected;
    reg  [15:0] count_held;
    reg         armed;
    reg  [1:0]  run_sync;

    wire        head_entry  = head[32];
    wire        head_bad    = head[31];
    wire [23:0] head_hit    = head[29:6];
    wire [11:0] head_cross  = head[23:12];
    wire [5:0]  head_frame  = head[5:0];
    wire        draining    = !(armed && sync_ok);
    wire [5:0]  tag_gap     = expected[5:0] - head_frame;
    wire        match       = head_valid && tag_gap == 6'd0;
    wire        stale       = head_valid && tag_gap != 6'd0 && !tag_gap[5];
    wire [12:0] age         = {1'b0, expected} - {1'b0, head_cross};
    wire        age_near    = age[12:3] == 10'd0 && (!age[2] || age[1:0] == 2'd0);
    wire        age_wrap    = age[12:2] == 11'b1_0010_0001_01 || age == 13'd4632;
    wire        late        = !(age_near || age_wrap);

    // A timely hit is 0 to 4 crossings older than its frame, or 4628 to 4632
    // with the wrap, which is tested bit by bit because synthesis maps a
    // comparison with a constant onto a carry chain of twice the LUTs. The low
    // bits of the wrapped difference are off by 4 (4628 mod 8), so the hit
    // crossing is C-8 less a 3-bit age. It is valid only with hit_valid.
    wire [2:0]  hit_age     = age[2:0] + {age[12], 2'b00};
    wire [15:0] cross_of    = count_held - {12'd0, 4'd6 + {1'b0, hit_age}};

    always @* begin
        pop = head_valid && (draining || stale || (cross_phase && match));
    end

    // Frame S, the first of the count, is chosen in phase 1 of count 7, so
    // the frame counters start there. Heads dropped as stale in that
    // crossing precede frame S and are counted only from count 8 on. The
    // count runs on until an engine reset.
    reg  started;
    wire counting = !draining && (started || cross_count == 16'd7);

    always @(posedge clk or posedge rst) begin
        if (rst)
            started <= 1'b0;
        else if (cross_phase && counting)
            started <= 1'b1;
    end

    // Crossings 0 to 5 of the orbit expect frames 3558 to 3563 (hex DE6 to DEB)
    wire orbit_early = orbit_crossing[11:3] == 9'd0 && !(orbit_crossing[2] && orbit_crossing[1]);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            expected   <= 12'd0;
            count_held <= 16'd0;
            armed      <= 1'b0;
        end else if (cross_phase) begin
            expected   <= orbit_early ? {8'hde, orbit_crossing[3:0] + 4'd6}
                                      : orbit_crossing - 12'd6;
            count_held <= cross_count;
            armed      <= sync_ok;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_ok      <= 1'b0;
            frame_missing <= 1'b0;
            hit_valid     <= 1'b0;
            hit           <= 24'd0;
            hit_enabled   <= 1'b0;
            hit_cross     <= 16'd0;
            late_pulse    <= 1'b0;
            stale_pulse   <= 1'b0;
            bad_pulse     <= 1'b0;
            missing_pulse <= 1'b0;
        end else begin
            stale_pulse   <= stale && started && !draining;
            late_pulse    <= 1'b0;
            bad_pulse     <= cross_phase && counting && match && head_bad;
            missing_pulse <= cross_phase && counting && !match;
            if (cross_phase) begin
                frame_ok      <= !draining && match && !head_bad;
                frame_missing <= !draining && !match;
                hit_valid     <= !draining && match && head_entry && !late;
                late_pulse    <= counting && match && head_entry && late;
                hit           <= head_hit;
                hit_enabled   <= wire_enable[head_hit[23:18]];
                hit_cross     <= cross_of;
            end
        end
    end

    // link state into the engine domain. link_up is a register, so the
    // STATUS synchronizer of the eth domain never sees a glitch of the AND.
    always @(posedge clk or posedge rst)
        if (rst) begin
            run_sync <= 2'b00;
            link_up  <= 1'b0;
        end else begin
            run_sync <= {run_sync[0], rx_link_run};
            link_up  <= run_sync[1] && fifo_ready;
        end

    // Every start of a run after the first is a relock
    reg run_before;
    reg ran;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            run_before   <= 1'b0;
            ran          <= 1'b0;
            relock_pulse <= 1'b0;
        end else begin
            run_before   <= run_sync[1];
            relock_pulse <= run_sync[1] && !run_before && ran;
            if (run_sync[1])
                ran <= 1'b1;
        end
    end

    // The orbit flag is not needed on this side
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, head[30]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
