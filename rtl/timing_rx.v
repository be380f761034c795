// ============================================================================
// timing_rx.v  Timing stream decoder and crossing counters
// ============================================================================

// Delay training. The range of the delay line is half a bit, so it holds at
// most one data edge. The word alignment is measured at taps 64, 0 and 127,
// and a change of alignment between two taps places the edge: the final tap
// is 127 for an edge below 64, 0 for an edge above 64 and 64 for none, which
// keeps every sample at least 63 taps from an edge.

module timing_rx (
    input  wire        clk,
    input  wire        rst,
    input  wire        ttc,
    output reg         sync_ok,
    output reg  [15:0] cross_count,
    output reg         cross_phase,
    output reg  [15:0] count_next,
    output reg         phase_next,
    output reg  [11:0] orbit_crossing,
    output reg  [31:0] orbit_count,
    output reg         accept_pulse,
    output reg         resync_pulse,
    output reg         resync_clear,
    output reg         parity_error_pulse,
    output reg  [6:0]  ttc_tap
);

    localparam [11:0] ORBIT_LAST   = 12'd3563;
    localparam [13:0] MEASURE_WORDS = 14'd10692;

    localparam [2:0] ST_LOAD    = 3'd0;
    localparam [2:0] ST_MEASURE = 3'd1;
    localparam [2:0] ST_CHOOSE  = 3'd2;
    localparam [2:0] ST_ALIGN   = 3'd3;
    localparam [2:0] ST_ARMED   = 3'd4;
    localparam [2:0] ST_SYNC    = 3'd5;

    localparam [1:0] AT_MIDDLE = 2'd0;
    localparam [1:0] AT_BOTTOM = 2'd1;
    localparam [1:0] AT_TOP    = 2'd2;

    // ------------------------------------------------------------------------
    // Delay and capture
    // ------------------------------------------------------------------------
    reg        loadn;
    reg        move;
    wire       delay_limit;
    wire       delayed;
    wire       q_first;
    wire       q_second;

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) delay (
        .A         (ttc),
        .LOADN     (loadn),
        .MOVE      (move),
        .DIRECTION (1'b0),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    IDDRX1F capture (
        .D    (delayed),
        .SCLK (clk),
        .RST  (rst),
        .Q0   (q_first),
        .Q1   (q_second)
    );

    // ------------------------------------------------------------------------
    // Words at the four bit alignments
    // ------------------------------------------------------------------------
    reg  [4:0] history;
    reg        word_strobe;
    wire [6:0] bits = {history, q_first, q_second};
    wire [3:0] parity_ok;
    wire [3:0] orbit_word;
    wire [3:0] accept_bit;
    wire [3:0] resync_bit;

    genvar a;
    generate
        for (a = 0; a < 4; a = a + 1) begin : alignment
            assign parity_ok[a]  = ~^bits[a + 3:a];
            assign orbit_word[a] = bits[a + 3] && parity_ok[a];
            assign accept_bit[a] = bits[a + 2];
            assign resync_bit[a] = bits[a + 1];
        end
    endgenerate

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            history     <= 5'd0;
            word_strobe <= 1'b0;
        end else begin
            history     <= bits[4:0];
            word_strobe <= !word_strobe;
        end
    end

    // ------------------------------------------------------------------------
    // Delay stepping, upward only
    // ------------------------------------------------------------------------
    reg        reload;
    reg  [6:0] goal;
    wire       at_goal = loadn && !move && (ttc_tap == goal || delay_limit);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            loadn   <= 1'b0;
            move    <= 1'b0;
            ttc_tap <= 7'd0;
        end else if (reload) begin
            loadn   <= 1'b0;
            move    <= 1'b0;
            ttc_tap <= 7'd0;
        end else begin
            loadn <= 1'b1;
            if (move)
                move <= 1'b0;
            else if (loadn && ttc_tap != goal && !delay_limit) begin
                move    <= 1'b1;
                ttc_tap <= ttc_tap + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training and word alignment
    // ------------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [1:0]  point;
    reg  [2:0]  settle;
    reg  [3:0]  errors;
    reg  [3:0]  orbits;
    reg  [13:0] words;
    reg         result_ok;
    reg  [1:0]  result_at;
    reg  [1:0]  at_middle;
    reg  [1:0]  aligned;
    reg  [3:0]  armed;
    reg  [11:0] since [0:3];
    reg         qualified;
    reg  [1:0]  qualified_at;
    reg  [1:0]  errors_seen;
    integer     i;
    integer     n;

    wire [3:0] clean     = ~(errors | ~parity_ok);
    wire       one_clean = clean == 4'b0001 || clean == 4'b0010
                        || clean == 4'b0100 || clean == 4'b1000;
    wire       measured  = one_clean && |(clean & (orbits | orbit_word));
    wire [1:0] clean_at  = clean[1] ? 2'd1 : clean[2] ? 2'd2 : clean[3] ? 2'd3 : 2'd0;

    // first alignment with two orbit words a full orbit apart
    reg  [3:0] orbit_apart;

    always @* begin
        qualified    = 1'b0;
        qualified_at = 2'd0;
        for (n = 3; n >= 0; n = n - 1) begin
            orbit_apart[n] = orbit_word[n] && armed[n] && since[n] == ORBIT_LAST;
            if (orbit_apart[n]) begin
                qualified    = 1'b1;
                qualified_at = n[1:0];
            end
        end
    end

    // crossings from a word's own crossing to the cycle that decodes it
    wire [1:0] lag_cross = aligned == 2'd3 ? 2'd2 : 2'd1;
    wire       word_ok   = parity_ok[aligned];
    wire       word_orb  = bits[aligned + 3];
    wire       due_orb   = orbit_crossing == {10'd0, lag_cross};
    wire       word_error = !word_ok || word_orb != due_orb;

    // the orbit word after the alignment starts the count
    wire       locking   = state == ST_ARMED && at_goal && word_strobe
                        && orbit_apart[aligned];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= ST_LOAD;
            point     <= AT_MIDDLE;
            reload    <= 1'b1;
            goal      <= 7'd0;
            settle    <= 3'd0;
            errors    <= 4'd0;
            orbits    <= 4'd0;
            words     <= 14'd0;
            result_ok <= 1'b0;
            result_at <= 2'd0;
            at_middle <= 2'd0;
            aligned   <= 2'd0;
            armed     <= 4'd0;
            errors_seen <= 2'd0;
            for (i = 0; i < 4; i = i + 1)
                since[i] <= 12'd0;
        end else begin
            reload <= 1'b0;

            case (state)
                // move to the next measuring point
                ST_LOAD: begin
                    case (point)
                        AT_MIDDLE: goal <= 7'd64;
                        AT_BOTTOM: goal <= 7'd0;
                        default:   goal <= 7'd127;
                    endcase
                    settle <= 3'd0;
                    errors <= 4'd0;
                    orbits <= 4'd0;
                    words  <= 14'd0;
                    if (!reload)
                        state <= ST_MEASURE;
                end

                // alignment at this tap: the one clean alignment with an orbit
                ST_MEASURE:
                    if (at_goal) begin
                        if (settle != 3'd7)
                            settle <= settle + 3'd1;
                        else if (word_strobe) begin
                            errors    <= errors | ~parity_ok;
                            orbits    <= orbits | orbit_word;
                            words     <= words + 14'd1;
                            result_ok <= measured;
                            result_at <= clean_at;
                            if (measured || words == MEASURE_WORDS)
                                state <= ST_CHOOSE;
                        end
                    end

                // next point or final tap
                ST_CHOOSE: begin
                    armed <= 4'd0;
                    case (point)
                        AT_MIDDLE:
                            if (!result_ok)
                                state <= ST_ALIGN;
                            else begin
                                at_middle <= result_at;
                                point     <= AT_BOTTOM;
                                reload    <= 1'b1;
                                state     <= ST_LOAD;
                            end
                        AT_BOTTOM:
                            if (!result_ok) begin
                                goal  <= 7'd64;
                                state <= ST_ALIGN;
                            end else if (result_at != at_middle) begin
                                goal  <= 7'd127;
                                state <= ST_ALIGN;
                            end else begin
                                point <= AT_TOP;
                                state <= ST_LOAD;
                            end
                        default: begin
                            goal   <= result_ok && result_at != at_middle ? 7'd0 : 7'd64;
                            reload <= 1'b1;
                            state  <= ST_ALIGN;
                        end
                    endcase
                end

                // word alignment at the final tap, then the next orbit word
                ST_ALIGN, ST_ARMED:
                    if (at_goal && word_strobe) begin
                        if (state == ST_ALIGN && qualified) begin
                            aligned <= qualified_at;
                            state   <= ST_ARMED;
                        end
                        if (state == ST_ARMED) begin
                            if (locking) begin
                                errors_seen <= 2'd0;
                                state       <= ST_SYNC;
                            end else if (!armed[aligned])
                                state <= ST_ALIGN;
                        end
                        for (i = 0; i < 4; i = i + 1)
                            if (!parity_ok[i])
                                armed[i] <= 1'b0;
                            else if (orbit_word[i]) begin
                                armed[i] <= 1'b1;
                                since[i] <= 12'd0;
                            end else if (since[i] == ORBIT_LAST)
                                armed[i] <= 1'b0;
                            else
                                since[i] <= since[i] + 12'd1;
                    end

                // aligned: three errors within one orbit start the search again
                ST_SYNC:
                    if (word_strobe) begin
                        if (due_orb)
                            errors_seen <= {1'b0, word_error};
                        else if (word_error && errors_seen == 2'd2) begin
                            armed <= 4'd0;
                            state <= ST_ALIGN;
                        end else
                            errors_seen <= errors_seen + {1'b0, word_error};
                    end

                default: begin
                    reload <= 1'b1;
                    state  <= ST_LOAD;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Crossing counters
    // ------------------------------------------------------------------------
    // The counters load three to five cycles after the starting orbit word's
    // crossing began, so they load with that age already counted.
    wire [2:0] load_cycles = 3'd3 + {2'b00, aligned[0] | aligned[1]}
                           + {2'b00, aligned[0] & aligned[1]};
    reg        counting;

    // The count and phase of the next cycle are outputs too, so that every
    // engine can keep a copy of its own, registered beside it, instead of
    // one register driving logic across the device.
    always @(*) begin
        count_next = cross_count;
        phase_next = !cross_phase;
        if (locking) begin
            phase_next = load_cycles[0];
            if (!counting)
                count_next = {14'd0, load_cycles[2:1]};
            else if (cross_phase)
                count_next = cross_count + 16'd1;
        end else if (cross_phase && counting)
            count_next = cross_count + 16'd1;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_ok        <= 1'b0;
            counting       <= 1'b0;
            cross_phase    <= 1'b0;
            cross_count    <= 16'd0;
            orbit_crossing <= 12'd0;
            orbit_count    <= 32'd0;
        end else if (locking) begin
            sync_ok        <= 1'b1;
            counting       <= 1'b1;
            cross_phase    <= phase_next;
            cross_count    <= count_next;
            orbit_crossing <= {10'd0, load_cycles[2:1]};
            if (!counting)
                orbit_count <= 32'd0;
        end else begin
            if (state != ST_SYNC)
                sync_ok <= 1'b0;
            cross_phase <= phase_next;
            cross_count <= count_next;
            if (cross_phase && counting) begin
                if (orbit_crossing == ORBIT_LAST) begin
                    orbit_crossing <= 12'd0;
                    orbit_count    <= orbit_count + 32'd1;
                end else
                    orbit_crossing <= orbit_crossing + 12'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------
    // Accept and resync of the word of crossing k leave at phase 0 of k+3 for
    // every alignment, so each alignment takes its own pipeline depth.
    reg  [1:0] command [0:2];
    reg        resync_pending;
    wire       decode_now = state == ST_SYNC && word_strobe && word_ok;
    wire [1:0] command_now = decode_now ? {accept_bit[aligned], resync_bit[aligned]}
                                        : 2'b00;
    wire [1:0] command_due = aligned == 2'd0 ? command[2]
                           : aligned == 2'd3 ? command[0] : command[1];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            command[0]         <= 2'b00;
            command[1]         <= 2'b00;
            command[2]         <= 2'b00;
            accept_pulse       <= 1'b0;
            resync_pulse       <= 1'b0;
            resync_clear       <= 1'b0;
            resync_pending     <= 1'b0;
            parity_error_pulse <= 1'b0;
        end else begin
            command[0]         <= command_now;
            command[1]         <= command[0];
            command[2]         <= command[1];
            accept_pulse       <= command_due[1] && sync_ok;
            resync_pulse       <= command_due[0] && sync_ok;
            resync_clear       <= cross_phase && orbit_crossing == ORBIT_LAST && sync_ok
                               && (resync_pending || command_due[0]);
            resync_pending     <= (resync_pending || resync_pulse) && !resync_clear
                               && sync_ok;
            parity_error_pulse <= state == ST_SYNC && word_strobe && !word_ok;
        end
    end

endmodule
