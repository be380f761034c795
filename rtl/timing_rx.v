// ============================================================================
// timing_rx.v  Timing stream decoder and crossing counters
// ============================================================================

// Delay training. The range of the delay line is half a bit, so it holds at
// most one data edge. The word alignment is found at tap 0, on the two orbit
// words of the alignment rule, and measured again at tap 64 on the orbit word
// that starts the count. That tap sets the window of word phases that start
// the count on the right engine cycle, and 64 centres the specified window
// in it with 50 ps to spare at each end. A change of alignment places the
// edge below 64, and the final tap is then 127, otherwise 32, which keeps
// every sample at least 32 taps from an edge. The move to tap 64 falls
// between the second orbit word and the next, where no word is decoded, and
// the final move never crosses the edge, so no decoded word can lose or
// repeat a bit.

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
    output reg         resync_clear_next,
    output wire [3:0]  engine_clear_next,
    output reg         parity_error_pulse,
    output reg  [6:0]  ttc_tap,
    output reg         locked
);

    localparam [11:0] ORBIT_LAST = 12'd3563;

    localparam [6:0] TAP_SECOND = 7'd64;
    localparam [6:0] TAP_NEAR   = 7'd32;
    localparam [6:0] TAP_FAR    = 7'd127;

    localparam [1:0] ST_ALIGN = 2'd0;
    localparam [1:0] ST_ARMED = 2'd1;
    localparam [1:0] ST_SYNC  = 2'd2;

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
    // Word alignment and training
    // ------------------------------------------------------------------------
    reg  [1:0]  state;
    reg         trained;
    reg  [1:0]  aligned;
    reg  [11:0] after_second;
    reg  [1:0]  errors_seen;
    reg  [3:0]  armed;
    reg  [11:0] since [0:3];
    reg         qualified;
    reg  [1:0]  qualified_at;
    integer     i;
    integer     n;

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

    // Within the specified window of word phases, the word of crossing k is
    // decoded in crossing k + 1, in phase 0 at alignments 0 and 1 and in
    // phase 1 at alignments 2 and 3
    wire       word_ok   = parity_ok[aligned];
    wire       word_orb  = bits[aligned + 3];
    reg        due_orb;
    wire       word_error = !word_ok || word_orb != due_orb;

    // The count starts at the orbit word one orbit after the second. The move
    // to tap 64 can shift it by one bit, so it is looked for at the aligned
    // position and one bit to either side. A shift from alignment 0 to 3, or
    // from 3 to 0, also moves it to the next or the previous word strobe.
    wire [1:0] above      = aligned + 2'd1;
    wire [1:0] below      = aligned - 2'd1;
    wire       here_due   = after_second == ORBIT_LAST;
    wire       above_due  = after_second == ORBIT_LAST - {11'd0, aligned == 2'd3};
    wire       below_due  = after_second == ORBIT_LAST + {11'd0, aligned == 2'd0};
    wire       found_here = orbit_word[aligned] && here_due;
    wire       found_away = orbit_word[above] && above_due || orbit_word[below] && below_due;
    wire [1:0] lock_at    = found_here ? aligned
                          : orbit_word[above] && above_due ? above : below;
    wire       locking    = state == ST_ARMED && word_strobe && (found_here || found_away);
    wire       missed     = state == ST_ARMED && word_strobe && after_second == ORBIT_LAST + 12'd2;

    // A register, so the STATUS synchronizer never sees a decode glitch
    always @(posedge clk or posedge rst)
        if (rst)
            locked <= 1'b0;
        else
            locked <= state != ST_ALIGN;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state        <= ST_ALIGN;
            trained      <= 1'b0;
            reload       <= 1'b1;
            goal         <= 7'd0;
            aligned      <= 2'd0;
            after_second <= 12'd0;
            armed        <= 4'd0;
            errors_seen  <= 2'd0;
            for (i = 0; i < 4; i = i + 1)
                since[i] <= 12'd0;
        end else begin
            reload <= 1'b0;

            case (state)
                // two orbit words a full orbit apart
                ST_ALIGN:
                    if (at_goal && word_strobe) begin
                        if (qualified) begin
                            aligned      <= qualified_at;
                            after_second <= 12'd0;
                            state        <= ST_ARMED;
                            if (!trained)
                                goal <= TAP_SECOND;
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

                // the orbit word one orbit after the second, else search again
                ST_ARMED:
                    if (word_strobe) begin
                        after_second <= after_second + 12'd1;
                        if (missed) begin
                            armed <= 4'd0;
                            state <= ST_ALIGN;
                            if (!trained) begin
                                goal   <= 7'd0;
                                reload <= 1'b1;
                            end
                        end
                        if (locking) begin
                            aligned     <= lock_at;
                            armed       <= 4'd0;
                            errors_seen <= 2'd0;
                            state       <= ST_SYNC;
                            if (!trained) begin
                                trained <= 1'b1;
                                goal    <= lock_at != aligned ? TAP_FAR : TAP_NEAR;
                                reload  <= lock_at == aligned;
                            end
                        end
                    end

                // aligned: three errors between two orbit words start the
                // search again, and the count runs on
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
                    state  <= ST_ALIGN;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Crossing counters
    // ------------------------------------------------------------------------
    // The lock decision is registered before it loads the counters, because
    // it comes from the timing pins through the word decode. The counters
    // load four or five cycles after the starting orbit word's crossing
    // began, so they load with that age already counted. A later alignment
    // leaves the count as it runs.
    reg       count_start;
    reg [2:0] load_cycles;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count_start <= 1'b0;
            load_cycles <= 3'd4;
        end else begin
            count_start <= locking && !sync_ok && !count_start;
            load_cycles <= 3'd4 + {2'b00, lock_at[1]};
        end
    end

    // The count and phase of the next cycle are outputs too, so that every
    // engine can keep a copy of its own, registered beside it, instead of
    // one register driving logic across the device.
    always @(*) begin
        count_next = cross_count;
        phase_next = !cross_phase;
        if (count_start) begin
            phase_next = load_cycles[0];
            count_next = {14'd0, load_cycles[2:1]};
        end else if (cross_phase && sync_ok)
            count_next = cross_count + 16'd1;
    end

    // The orbit word is due at orbit crossing 1. The flag is a register
    // beside the word decode, loaded as the orbit crossing changes, because
    // the crossing register sits with its loads across the device.
    always @(posedge clk or posedge rst) begin
        if (rst)
            due_orb <= 1'b0;
        else if (count_start)
            due_orb <= load_cycles[2:1] == 2'd1;
        else if (cross_phase && sync_ok)
            due_orb <= orbit_crossing == 12'd0;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sync_ok        <= 1'b0;
            cross_phase    <= 1'b0;
            cross_count    <= 16'd0;
            orbit_crossing <= 12'd0;
            orbit_count    <= 32'd0;
        end else if (count_start) begin
            sync_ok        <= 1'b1;
            cross_phase    <= phase_next;
            cross_count    <= count_next;
            orbit_crossing <= {10'd0, load_cycles[2:1]};
        end else begin
            cross_phase <= phase_next;
            cross_count <= count_next;
            if (cross_phase && sync_ok) begin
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
    // every alignment, so each alignment takes its own pipeline depth. Words
    // are decoded at the current alignment for as long as the count runs,
    // also while the decoder aligns again.
    reg  [1:0] command [0:2];
    reg        resync_pending;
    wire       decode_now = sync_ok && word_strobe && word_ok;
    wire [1:0] command_now = decode_now ? {accept_bit[aligned], resync_bit[aligned]}
                                        : 2'b00;
    wire [1:0] command_due = aligned[1] ? command[1] : command[2];

    // The clear of the next cycle is an output too, so that every unit can
    // register its own copy beside its loads. It is itself a register,
    // loaded a cycle ahead from the terms of that cycle, so the route to the
    // copies across the device starts at a flip-flop. resync_clear below is
    // the transmitter's copy.
    wire clear_next_now = cross_phase && orbit_crossing == ORBIT_LAST && sync_ok
                       && (resync_pending || command_due[0]);
    wire pending_soon   = (resync_pending || resync_pulse) && !resync_clear && sync_ok;
    wire due_soon       = aligned[1] ? command[0][0] : command[1][0];

    // The phase and orbit crossing of the next cycle follow from this one's,
    // and the count is loaded only when nothing is pending or due.
    wire clear_soon = !cross_phase && orbit_crossing == ORBIT_LAST && sync_ok
                   && (pending_soon || due_soon);

    always @(posedge clk or posedge rst) begin
        if (rst)
            resync_clear_next <= 1'b0;
        else
            resync_clear_next <= clear_soon;
    end

    // One copy for each six engines, so that no single flip-flop drives the
    // clear registers of all 24 across the device
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : g_engine_clear
            copy_register clear_copy (
                .clk (clk),
                .rst (rst),
                .d   (clear_soon),
                .q   (engine_clear_next[copy])
            );
        end
    endgenerate

`ifndef SYNTHESIS
    // The orbit count is never cleared at a lock, because it stays at zero
    // until the first lock starts the count
    always @(posedge clk) begin
        if (!rst && !sync_ok && orbit_count != 32'd0) begin
            $display("timing_rx: orbit count %0d before the count started", orbit_count);
            $stop;
        end
    end

    always @(posedge clk) begin
        if (!rst && due_orb != (orbit_crossing == 12'd1)) begin
            $display("timing_rx: the orbit word flag differs from the orbit crossing");
            $stop;
        end
    end

    always @(posedge clk) begin
        if (!rst && (resync_clear_next != clear_next_now || engine_clear_next != {4{clear_next_now}})) begin
            $display("timing_rx: the early resync clear differs from its terms");
            $stop;
        end
    end
`endif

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
