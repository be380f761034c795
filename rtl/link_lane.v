// ============================================================================
// link_lane.v  Link data lane: input delay, gearing, training, lock
// ============================================================================

// Eye training. The delay is loaded to tap 0 and the lane waits until one bit
// offset alone has 8 valid headers in a row. The delay then sweeps up to tap
// 82 while that offset is watched, and its first invalid header marks a data
// edge. The delay is set half a bit (62 taps) above an edge found below tap 62,
// else half a bit below it, and with no edge in the sweep it goes to tap 41.
// The lock's run of valid headers is counted at the final offset from the
// start of that move, so the move and the lock overlap.

module link_lane (
    input  wire       rx_eclk,
    input  wire       rx_sclk,
    input  wire       rx_rst,
    input  wire       pin,
    input  wire       lane_strobe,
    input  wire [3:0] extract_age,
    output reg  [7:0] word,
    output reg  [2:0] offset,
    output wire       locked,
    output reg  [6:0] tap
);

    localparam [6:0] HALF_BIT     = 7'd62;
    localparam [6:0] SWEEP_SPAN   = 7'd82;
    localparam [6:0] HALF_SPAN    = 7'd41;
    localparam [6:0] EDGE_LAG     = 7'd3;
    localparam [7:0] DWELL_LIMIT  = 8'd48;
    localparam [5:0] LOCK_RUN     = 6'd63;
    localparam [1:0] LOSS_RUN     = 2'd3;

    // one-hot state bits
    localparam LOAD   = 0;
    localparam DWELL  = 1;
    localparam SWEEP  = 2;
    localparam GUARD  = 3;
    localparam SETTLE = 4;
    localparam HUNT   = 5;
    localparam LOCKED = 6;

    // ------------------------------------------------------------------------
    // Delay and gearing
    // ------------------------------------------------------------------------
    reg        loadn;
    reg        move;
    wire       delay_limit;
    wire       delayed;
    wire [3:0] q;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay (
        .A         (pin),
        .LOADN     (loadn),
        .MOVE      (move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX2F gearing (
        .D       (delayed),
        .ECLK    (rx_eclk),
        .SCLK    (rx_sclk),
        .RST     (rx_rst),
        .ALIGNWD (1'b0),
        .Q0      (q[3]),
        .Q1      (q[2]),
        .Q2      (q[1]),
        .Q3      (q[0])
    );

    // ------------------------------------------------------------------------
    // Bit history, newest bit at age 0
    // ------------------------------------------------------------------------
    reg  [10:0] history;
    wire [14:0] bits = {history, q};
    wire [7:0]  header_ok;

    genvar a;
    generate
        for (a = 0; a < 8; a = a + 1) begin : header_check
            assign header_ok[a] = bits[a + 7] ^ bits[a + 6];
        end
    endgenerate

    // word at the given age: bit select within a cycle, then whole cycles
    wire [3:0]  nibble = bits[{2'b00, extract_age[1:0]} +: 4];
    reg  [11:0] nibbles;

    always @(posedge rx_sclk) begin
        history <= bits[10:0];
        nibbles <= {nibbles[7:0], nibble};
        case (extract_age[3:2])
            2'd0:    word <= {nibbles[3:0], nibble};
            2'd1:    word <= nibbles[7:0];
            default: word <= nibbles[11:4];
        endcase
    end

    // ------------------------------------------------------------------------
    // Delay stepping
    // ------------------------------------------------------------------------
    // Only upward steps are issued and a lower tap is reached through LOADN,
    // because some delay models apply a new DIRECTION one step late.
    reg        reload;
    reg  [6:0] goal;
    wire       at_goal = loadn && !move && (tap == goal || delay_limit);

    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            loadn <= 1'b0;
            move  <= 1'b0;
            tap   <= 7'd0;
        end else if (reload) begin
            loadn <= 1'b0;
            move  <= 1'b0;
            tap   <= 7'd0;
        end else begin
            loadn <= 1'b1;
            if (move)
                move <= 1'b0;
            else if (loadn && tap != goal && !delay_limit) begin
                move <= 1'b1;
                tap  <= tap + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training and lock
    // ------------------------------------------------------------------------
    reg  [6:0] state;
    reg  [2:0] estimate;
    reg  [7:0] frames;
    reg  [5:0] run;
    reg  [1:0] misses;
    reg  [7:0] survivors;

    // offsets with a valid header in every frame since the dwell started
    wire [7:0] surviving = survivors & header_ok;
    wire       low_none  = surviving[3:0] == 4'd0;
    wire       high_none = surviving[7:4] == 4'd0;
    wire       low_one   = surviving[3:0] == 4'd1 || surviving[3:0] == 4'd2
                        || surviving[3:0] == 4'd4 || surviving[3:0] == 4'd8;
    wire       high_one  = surviving[7:4] == 4'd1 || surviving[7:4] == 4'd2
                        || surviving[7:4] == 4'd4 || surviving[7:4] == 4'd8;
    wire       established = low_one && high_none || high_one && low_none;

    // The offset is encoded with OR gates, which is exact only when a single
    // bit survives, and it is used only then.
    wire [2:0] established_offset = {
        |surviving[7:4],
        surviving[2] | surviving[3] | surviving[6] | surviving[7],
        surviving[1] | surviving[3] | surviving[5] | surviving[7]
    };

    // Comparisons with a constant are written as bit tests here and in the
    // events, because synthesis maps a comparison onto a carry chain of twice
    // the LUTs.
    wire       early  = (tap[6:2] != 5'd0 || tap[1:0] == 2'd3)     // EDGE_LAG or above
                     && (!tap[6] || tap[5:1] == 5'd0);              // HALF_BIT + EDGE_LAG or below

    // Half a bit away from the edge at tap - EDGE_LAG, above it for an edge
    // at or below HALF_BIT. One adder serves both cases, because the two
    // targets differ by a constant.
    wire [6:0] target = tap + (early ? HALF_BIT - EDGE_LAG : 7'd0 - HALF_BIT - EDGE_LAG);
    wire       bit_ok = header_ok[offset];

    // ------------------------------------------------------------------------
    // Lock at the word output
    // ------------------------------------------------------------------------
    // A lane that leads the latest lane by a wrapped offset checks a header
    // one or two cycles before the link decodes that frame from the word
    // output. A loss of lock is then held until the next lane strobe has
    // passed, so the frame with the fourth invalid header is still decoded
    // and counted bad. The hold needs no reset, because the extract age
    // equals the offset until every lane of the link is locked.
    reg        locked_strobed;
    wire       leads = extract_age[3] || extract_age[2] && !offset[2];

    always @(posedge rx_sclk)
        if (lane_strobe)
            locked_strobed <= state[LOCKED];

    assign locked = state[LOCKED] || leads && locked_strobed;

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    wire dwell_tick  = state[DWELL] && at_goal && lane_strobe;
    wire dwell_early = frames[7:2] == 6'd0 && frames[1:0] != 2'd3;        // first 3 frames
    wire run_settled = run[5:3] != 3'd0 || run[2:0] == 3'd7;               // 7 or more
    wire dwell_found = dwell_tick && !dwell_early && run_settled && established;
    wire dwell_limit = dwell_tick && !dwell_early && !dwell_found && frames == DWELL_LIMIT;
    wire dwell_keep  = dwell_tick && !dwell_early && !dwell_found && !dwell_limit
                    && surviving != 8'd0 && run != 6'd15;
    wire dwell_clear = dwell_tick && !dwell_found && !dwell_limit && !dwell_keep;
    wire sweep_edge  = state[SWEEP] && lane_strobe && !bit_ok;
    wire sweep_top   = state[SWEEP] && !sweep_edge && at_goal;
    wire guard_tick  = state[GUARD] && lane_strobe;
    wire guard_end   = guard_tick && bit_ok && frames == 8'd1;
    wire edge_found  = sweep_edge || guard_tick && !bit_ok;
    wire settle_tick = state[SETTLE] && at_goal && lane_strobe;
    wire settle_end  = settle_tick && frames == 8'd2;
    wire settle_good = state[SETTLE] && lane_strobe && bit_ok;
    wire settle_bad  = state[SETTLE] && lane_strobe && !bit_ok;
    wire hunt_tick   = state[HUNT] && lane_strobe;
    wire hunt_lock   = hunt_tick && bit_ok && run == LOCK_RUN;
    wire hunt_quit   = hunt_tick && !hunt_lock && frames == 8'd255;
    wire hunt_slip   = hunt_tick && !hunt_lock && !hunt_quit && !bit_ok;
    wire hunt_good   = hunt_tick && !hunt_lock && !hunt_quit && bit_ok;
    wire lock_tick   = state[LOCKED] && lane_strobe;
    wire lock_lost   = lock_tick && !bit_ok && misses == LOSS_RUN;

    // ------------------------------------------------------------------------
    // State and registers
    // ------------------------------------------------------------------------
    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            state     <= 7'd1 << LOAD;
            reload    <= 1'b1;
            goal      <= 7'd0;
            estimate  <= 3'd0;
            offset    <= 3'd0;
            frames    <= 8'd0;
            run       <= 6'd0;
            misses    <= 2'd0;
            survivors <= 8'hff;
        end else begin
            state[LOAD]   <= state[LOAD] && reload || hunt_quit || lock_lost;
            state[DWELL]  <= state[LOAD] && !reload || state[DWELL] && !dwell_found && !dwell_limit;
            state[SWEEP]  <= dwell_found || state[SWEEP] && !sweep_edge && !sweep_top;
            state[GUARD]  <= sweep_top || state[GUARD] && !edge_found && !guard_end;
            state[SETTLE] <= dwell_limit || edge_found || guard_end || state[SETTLE] && !settle_end;
            state[HUNT]   <= settle_end || state[HUNT] && !hunt_lock && !hunt_quit;
            state[LOCKED] <= hunt_lock || state[LOCKED] && !lock_lost;

            reload <= edge_found && !early || guard_end || hunt_quit || lock_lost;

            if (state[LOAD])
                goal <= 7'd0;
            else if (dwell_found)
                goal <= SWEEP_SPAN;
            else if (dwell_limit || guard_end)
                goal <= HALF_SPAN;
            else if (edge_found)
                goal <= target;

            if (dwell_found)
                estimate <= established_offset;
            else if (dwell_limit)
                estimate <= 3'd0;

            // The final offset is one lower beyond an edge found early
            if (dwell_found)
                offset <= established_offset;
            else if (dwell_limit)
                offset <= 3'd0;
            else if (edge_found && early)
                offset <= estimate - 3'd1;
            else if (edge_found || guard_end)
                offset <= estimate;
            else if (hunt_slip)
                offset <= offset + 3'd1;

            if (state[LOAD] || dwell_limit || sweep_edge || sweep_top || edge_found || guard_end || settle_end)
                frames <= 8'd0;
            else if (dwell_tick || guard_tick || settle_tick || hunt_tick)
                frames <= frames + 8'd1;

            // The run saturates, because the move can outlast the lock run
            if (dwell_clear || dwell_limit || edge_found || guard_end || settle_bad || hunt_slip)
                run <= 6'd0;
            else if (dwell_keep || (settle_good || hunt_good) && run != LOCK_RUN)
                run <= run + 6'd1;

            if (hunt_lock || lock_tick && bit_ok)
                misses <= 2'd0;
            else if (lock_tick && !lock_lost)
                misses <= misses + 2'd1;

            if (state[LOAD] || dwell_clear)
                survivors <= 8'hff;
            else if (dwell_keep)
                survivors <= surviving;
        end
    end

endmodule
