// ============================================================================
// link_lane.v  Link data lane: input delay, gearing, training, lock
// ============================================================================

// Eye training. The delay is loaded to tap 0 and the lane waits until one bit
// offset alone has 8 valid headers in a row. The delay then sweeps up to tap
// 82 while that offset is watched, and its first invalid header marks a data
// edge. The delay is set half a bit (62 taps) above an edge found below tap 62,
// else half a bit below it, and with no edge in the sweep it goes to tap 41.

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
    localparam [5:0] EST_RUN      = 6'd8;
    localparam [7:0] DWELL_START  = 8'd3;
    localparam [7:0] DWELL_LIMIT  = 8'd48;
    localparam [5:0] LOCK_RUN     = 6'd63;
    localparam [1:0] LOSS_RUN     = 2'd3;

    localparam [2:0] ST_LOAD   = 3'd0;
    localparam [2:0] ST_DWELL  = 3'd1;
    localparam [2:0] ST_SWEEP  = 3'd2;
    localparam [2:0] ST_GUARD  = 3'd3;
    localparam [2:0] ST_SETTLE = 3'd4;
    localparam [2:0] ST_HUNT   = 3'd5;
    localparam [2:0] ST_LOCKED = 3'd6;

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
    reg  [2:0] state;
    reg  [2:0] estimate;
    reg  [7:0] frames;
    reg  [5:0] run;
    reg  [1:0] misses;
    reg        crossed;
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

    // Half a bit away from the edge at tap - EDGE_LAG, above it for an edge
    // at or below HALF_BIT. One adder serves both cases, because the two
    // targets differ by a constant.
    wire       early  = tap >= EDGE_LAG && tap <= HALF_BIT + EDGE_LAG;
    wire [6:0] target = tap + (early ? HALF_BIT - EDGE_LAG : 7'd0 - HALF_BIT - EDGE_LAG);
    wire       bit_ok = header_ok[offset];

    assign locked = state == ST_LOCKED;

    always @(posedge rx_sclk or posedge rx_rst) begin
        if (rx_rst) begin
            state     <= ST_LOAD;
            reload    <= 1'b1;
            goal      <= 7'd0;
            estimate  <= 3'd0;
            offset    <= 3'd0;
            frames    <= 8'd0;
            run       <= 6'd0;
            misses    <= 2'd0;
            crossed   <= 1'b0;
            survivors <= 8'hff;
        end else begin
            reload <= 1'b0;

            case (state)
                // back to tap 0
                ST_LOAD: begin
                    goal      <= 7'd0;
                    frames    <= 8'd0;
                    survivors <= 8'hff;
                    if (!reload)
                        state <= ST_DWELL;
                end

                // find the one offset with valid headers over 8 frames
                ST_DWELL:
                    if (at_goal && lane_strobe) begin
                        frames <= frames + 8'd1;
                        if (frames < DWELL_START) begin
                            survivors <= 8'hff;
                            run       <= 6'd0;
                        end else if (run >= EST_RUN - 6'd1 && established) begin
                            estimate <= established_offset;
                            offset   <= established_offset;
                            goal     <= SWEEP_SPAN;
                            state    <= ST_SWEEP;
                        end else if (frames == DWELL_LIMIT) begin
                            // no clean offset at tap 0: search at mid range
                            estimate <= 3'd0;
                            crossed  <= 1'b0;
                            goal     <= HALF_SPAN;
                            frames   <= 8'd0;
                            state    <= ST_SETTLE;
                        end else if (surviving == 8'd0 || run == 6'd15) begin
                            survivors <= 8'hff;
                            run       <= 6'd0;
                        end else begin
                            survivors <= surviving;
                            run       <= run + 6'd1;
                        end
                    end

                // sweep up until the offset breaks
                ST_SWEEP:
                    if (lane_strobe && !bit_ok) begin
                        goal    <= target;
                        crossed <= early;
                        reload  <= !early;
                        frames  <= 8'd0;
                        state   <= ST_SETTLE;
                    end else if (at_goal) begin
                        frames <= 8'd0;
                        state  <= ST_GUARD;
                    end

                // two more frames at the top of the sweep
                ST_GUARD:
                    if (lane_strobe) begin
                        frames <= frames + 8'd1;
                        if (!bit_ok) begin
                            goal    <= target;
                            crossed <= early;
                            reload  <= !early;
                            frames  <= 8'd0;
                            state   <= ST_SETTLE;
                        end else if (frames == 8'd1) begin
                            goal    <= HALF_SPAN;
                            crossed <= 1'b0;
                            reload  <= 1'b1;
                            frames  <= 8'd0;
                            state   <= ST_SETTLE;
                        end
                    end

                // reach the final tap and let the pipeline flush
                ST_SETTLE:
                    if (at_goal && lane_strobe) begin
                        frames <= frames + 8'd1;
                        if (frames == 8'd2) begin
                            offset <= crossed ? estimate - 3'd1 : estimate;
                            run    <= 6'd0;
                            frames <= 8'd0;
                            state  <= ST_HUNT;
                        end
                    end

                // offset search, one offset at a time
                ST_HUNT:
                    if (lane_strobe) begin
                        frames <= frames + 8'd1;
                        if (bit_ok && run == LOCK_RUN) begin
                            misses <= 2'd0;
                            state  <= ST_LOCKED;
                        end else if (frames == 8'd255) begin
                            reload <= 1'b1;
                            state  <= ST_LOAD;
                        end else if (bit_ok)
                            run <= run + 6'd1;
                        else begin
                            offset <= offset + 3'd1;
                            run    <= 6'd0;
                        end
                    end

                // locked, drop after four invalid headers in a row
                ST_LOCKED:
                    if (lane_strobe) begin
                        if (bit_ok)
                            misses <= 2'd0;
                        else if (misses == LOSS_RUN) begin
                            reload <= 1'b1;
                            state  <= ST_LOAD;
                        end else
                            misses <= misses + 2'd1;
                    end

                default: begin
                    reload <= 1'b1;
                    state  <= ST_LOAD;
                end
            endcase
        end
    end

endmodule
