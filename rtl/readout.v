// ============================================================================
// readout.v  Latency buffer, event builder and derandomizer
// ============================================================================

// Input timing. During both cycles of crossing C (cross_count = C,
// orbit_crossing = C in the orbit) link_rx presents frame C - 8 on frame_ok,
// frame_missing, hit_valid and hit, registered in phase 1 of C - 1. Frame 0 is
// the first one after the count start, read in crossing 8. hit_valid must be
// the frame's valid flag of a good frame, before the wire mask, because an
// event keeps masked hits. prim_tx presents the word of crossing
// n = prim_word_cross in phase 0 of n + 39 with prim_word_valid. accept_pulse
// is high in phase 0 of a + 3 for the accept word of crossing a.

module readout (
    input  wire        clk,
    input  wire        rst,
    input  wire [15:0] cross_count,
    input  wire        cross_phase,
    input  wire [11:0] orbit_crossing,
    input  wire [31:0] orbit_count,
    input  wire        sync_ok,
    input  wire        accept_pulse,
    input  wire        resync_clear,
    input  wire [2:0]  frame_ok,
    input  wire [2:0]  frame_missing,
    input  wire [2:0]  hit_valid,
    input  wire [71:0] hit,
    input  wire [23:0] prim_word,
    input  wire [15:0] prim_word_cross,
    input  wire        prim_word_valid,
    input  wire [11:0] accept_latency,
    input  wire [5:0]  window,
    input  wire        inject_single,
    input  wire        inject_double,
    output reg         ev_event_built,
    output reg         ev_ecc_corrected,
    output reg         ev_ecc_uncorrected,
    output reg         ev_overflow,
    input  wire        eth_clk,
    input  wire        eth_rst,
    output wire [31:0] event_data,
    output wire        event_last,
    output wire        event_valid,
    input  wire        event_ready,
    output wire        event_open
);

    localparam [11:0] ORBIT_LENGTH = 12'd3564;
    localparam [11:0] FIFO_WORDS   = 12'd2048;
    localparam [2:0]  DRAIN_CYCLES = 3'd7;

    integer link;

    // ========================================================================
    // Clear after reset
    // ========================================================================

    // Every slot and ring entry gets the code of a zero word before the count
    // starts, because block RAM keeps its contents through a reset and an
    // early event would otherwise read frames of the previous run.
    reg  [10:0] clear_index;
    wire        clearing = !clear_index[10];

    always @(posedge clk or posedge rst)
        if (rst)
            clear_index <= 11'd0;
        else if (clearing)
            clear_index <= clear_index + 11'd1;

    // ========================================================================
    // Latency buffer write
    // ========================================================================

    // Slot words are taken in phase 0 and written in phase 1 of crossing C,
    // slot (C - 8) mod 1024
    reg         frames_started;
    reg         slot_write;
    reg  [9:0]  slot_address;
    reg  [95:0] slot_data;
    reg  [1:0]  inject_pending;
    wire [5:0]  frame_tag  = orbit_crossing >= 12'd8 ? orbit_crossing[5:0] - 6'd8
                                                     : orbit_crossing[5:0] + 6'd36;
    wire [1:0]  inject_now = {inject_double, inject_single | inject_double};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            frames_started <= 1'b0;
            slot_write     <= 1'b0;
            slot_address   <= 10'd0;
            slot_data      <= 96'd0;
        end else begin
            if (sync_ok && cross_phase && cross_count == 16'd7)
                frames_started <= 1'b1;
            slot_write <= frames_started && sync_ok && !cross_phase && !clearing;
            if (!cross_phase) begin
                slot_address <= cross_count[9:0] - 10'd8;
                for (link = 0; link < 3; link = link + 1)
                    slot_data[32*link +: 32] <= {frame_ok[link] && hit_valid[link], !frame_ok[link],
                                                 frame_ok[link] && hit_valid[link] ? hit[24*link +: 24]
                                                                                  : 24'd0,
                                                 frame_tag};
            end
        end
    end

    // An injection request waits for the next link 0 write, and a request in
    // the cycle of a write goes to the write after it
    always @(posedge clk or posedge rst)
        if (rst)
            inject_pending <= 2'b00;
        else if (slot_write)
            inject_pending <= inject_now;
        else
            inject_pending <= inject_pending | inject_now;

    wire [38:0] code_0;
    wire [38:0] code_1;
    wire [38:0] code_2;

    secded_encoder encoder_0 (.data(slot_data[31:0]),  .code(code_0));
    secded_encoder encoder_1 (.data(slot_data[63:32]), .code(code_1));
    secded_encoder encoder_2 (.data(slot_data[95:64]), .code(code_2));

    // Slot memory, three links side by side
    reg  [116:0] slots [0:1023];
    reg  [116:0] slot_q;
    reg  [9:0]   scan_address;
    wire [9:0]   slot_write_address = clearing ? clear_index[9:0] : slot_address;
    wire [116:0] slot_write_word    = clearing ? 117'd0
                                    : {code_2, code_1, code_0 ^ {37'd0, inject_pending}};

    always @(posedge clk)
        if (clearing || slot_write)
            slots[slot_write_address] <= slot_write_word;

    always @(posedge clk)
        slot_q <= slots[scan_address];

    // ========================================================================
    // Primitive ring
    // ========================================================================

    reg  [23:0] ring [0:1023];
    reg  [23:0] ring_q;
    wire [9:0]  ring_write_address = clearing ? clear_index[9:0] : prim_word_cross[9:0];

    always @(posedge clk)
        if (clearing || prim_word_valid)
            ring[ring_write_address] <= clearing ? 24'd0 : prim_word;

    always @(posedge clk)
        ring_q <= ring[scan_address];

    // ========================================================================
    // Accept crossing c = a - ACCEPT_LATENCY
    // ========================================================================

    // Stage 1: the accept with the settings of its own cycle
    reg         accept_1;
    reg  [9:0]  slot_1;
    reg  [11:0] crossing_1;
    reg  [19:0] orbit_1;
    reg  [12:0] back_1;
    reg  [4:0]  last_1;
    wire [4:0]  window_last = window == 6'd0 ? 5'd0 : window > 6'd32 ? 5'd31 : window[4:0] - 5'd1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            accept_1   <= 1'b0;
            slot_1     <= 10'd0;
            crossing_1 <= 12'd0;
            orbit_1    <= 20'd0;
            back_1     <= 13'd0;
            last_1     <= 5'd0;
        end else begin
            accept_1 <= accept_pulse;
            if (accept_pulse) begin
                slot_1     <= cross_count[9:0] - accept_latency[9:0] - 10'd3;
                crossing_1 <= orbit_crossing;
                orbit_1    <= orbit_count[19:0];
                back_1     <= {1'b0, accept_latency} + 13'd3;
                last_1     <= window_last;
            end
        end
    end

    // Stage 2: a whole orbit back
    reg         accept_2;
    reg  [9:0]  slot_2;
    reg  [11:0] crossing_2;
    reg  [19:0] orbit_2;
    reg  [11:0] back_2;
    reg  [4:0]  last_2;
    wire        back_orbit = back_1 >= {1'b0, ORBIT_LENGTH};
    wire [11:0] back_rest  = back_orbit ? back_1[11:0] - ORBIT_LENGTH : back_1[11:0];

    // Stage 3: the rest within the orbit
    reg         accept_3;
    reg  [9:0]  slot_3;
    reg  [11:0] crossing_3;
    reg  [19:0] orbit_3;
    reg  [4:0]  last_3;
    wire        back_wrap = crossing_2 < back_2;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            accept_2   <= 1'b0;
            slot_2     <= 10'd0;
            crossing_2 <= 12'd0;
            orbit_2    <= 20'd0;
            back_2     <= 12'd0;
            last_2     <= 5'd0;
            accept_3   <= 1'b0;
            slot_3     <= 10'd0;
            crossing_3 <= 12'd0;
            orbit_3    <= 20'd0;
            last_3     <= 5'd0;
        end else begin
            accept_2   <= accept_1;
            slot_2     <= slot_1;
            crossing_2 <= crossing_1;
            orbit_2    <= orbit_1 - {19'd0, back_orbit};
            back_2     <= back_rest;
            last_2     <= last_1;
            accept_3   <= accept_2;
            slot_3     <= slot_2;
            crossing_3 <= back_wrap ? crossing_2 + ORBIT_LENGTH - back_2 : crossing_2 - back_2;
            orbit_3    <= orbit_2 - {19'd0, back_wrap};
            last_3     <= last_2;
        end
    end

    // ========================================================================
    // Accept queue
    // ========================================================================

    // Entry {number, slot, orbit, crossing, W - 1, short}. An accept that
    // finds four waiting is marked short, and one that finds sixteen is
    // dropped.
    localparam integer ENTRY = 28 + 10 + 20 + 12 + 5 + 1;

    reg  [ENTRY-1:0] queue [0:15];
    reg  [3:0]       queue_head;
    reg  [3:0]       queue_tail;
    reg  [4:0]       queue_count;
    reg  [27:0]      event_number;
    wire             take;
    wire [4:0]       waiting    = queue_count - {4'd0, take};
    wire             queue_full = waiting == 5'd16;
    wire             enqueue    = accept_3 && !queue_full;

    always @(posedge clk)
        if (enqueue)
            queue[queue_tail] <= {event_number, slot_3, orbit_3, crossing_3, last_3,
                                  waiting >= 5'd4};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            queue_head   <= 4'd0;
            queue_tail   <= 4'd0;
            queue_count  <= 5'd0;
            event_number <= 28'd0;
        end else begin
            if (accept_3)
                event_number <= event_number + 28'd1;
            if (enqueue)
                queue_tail <= queue_tail + 4'd1;
            if (take)
                queue_head <= queue_head + 4'd1;
            queue_count <= queue_count + {4'd0, enqueue} - {4'd0, take};
        end
    end

    // ========================================================================
    // Derandomizer room
    // ========================================================================

    // Words written less words read, the read count coming back in Gray code.
    // The count lags the reads, so the room is never overstated.
    wire        fifo_open;
    wire        fifo_full;
    wire        fifo_ready;
    reg         fifo_write;
    reg  [32:0] fifo_word;
    wire        push = fifo_write && fifo_open && !fifo_full;

    reg  [11:0] popped;
    reg  [11:0] popped_gray;
    wire [11:0] popped_next = popped + 12'd1;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            popped      <= 12'd0;
            popped_gray <= 12'd0;
        end else if (!fifo_ready) begin
            popped      <= 12'd0;
            popped_gray <= 12'd0;
        end else if (event_valid && event_ready) begin
            popped      <= popped_next;
            popped_gray <= popped_next ^ (popped_next >> 1);
        end

    reg  [11:0] popped_sync_1;
    reg  [11:0] popped_sync_2;
    reg  [11:0] popped_seen;
    reg  [11:0] written;
    reg  [11:0] room;
    reg  [11:0] gray_binary;
    integer     position;

    always @* begin
        gray_binary[11] = popped_sync_2[11];
        for (position = 10; position >= 0; position = position - 1)
            gray_binary[position] = gray_binary[position + 1] ^ popped_sync_2[position];
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            popped_sync_1 <= 12'd0;
            popped_sync_2 <= 12'd0;
            popped_seen   <= 12'd0;
            written       <= 12'd0;
            room          <= 12'd0;
        end else if (!fifo_open) begin
            popped_sync_1 <= 12'd0;
            popped_sync_2 <= 12'd0;
            popped_seen   <= 12'd0;
            written       <= 12'd0;
            room          <= 12'd0;
        end else begin
            popped_sync_1 <= popped_gray;
            popped_sync_2 <= popped_sync_1;
            popped_seen   <= gray_binary;
            written       <= written + {11'd0, push};
            room          <= FIFO_WORDS - (written - popped_seen);
        end
    end

    // ========================================================================
    // Builder control
    // ========================================================================

    localparam [2:0] IDLE   = 3'd0;
    localparam [2:0] DECIDE = 3'd1;
    localparam [2:0] SCAN   = 3'd2;
    localparam [2:0] DRAIN  = 3'd3;
    localparam [2:0] EMIT   = 3'd4;

    reg  [2:0]  state;
    reg  [2:0]  timer;
    reg  [27:0] number;
    reg  [9:0]  slot;
    reg  [19:0] orbit;
    reg  [11:0] crossing;
    reg  [4:0]  last;
    reg         marked_short;
    reg         aborted;
    reg  [5:0]  scan_index;
    reg  [11:0] scan_frame;
    reg         scanning;
    reg  [2:0]  section;
    reg  [5:0]  item;
    reg  [17:0] hit_count;
    reg  [5:0]  prim_count;
    reg  [5:0]  flags;
    reg         overflow_decide;

    wire [ENTRY-1:0] head = queue[queue_head];
    reg  [11:0] need_full;
    reg         fits_full;
    reg         fits_short;
    wire [11:0] frame_next = scan_frame == ORBIT_LENGTH - 12'd1 ? 12'd0 : scan_frame + 12'd1;

    assign take = state == IDLE && queue_count != 5'd0 && !clearing;

    // Emission
    wire [5:0]  section_count = section == 3'd3 ? hit_count[5:0]
                              : section == 3'd4 ? hit_count[11:6]
                              : section == 3'd5 ? hit_count[17:12] : prim_count;
    wire        emit_item     = state == EMIT && section >= 3'd3 && section <= 3'd6
                              && item < section_count;
    wire        emit_fixed    = state == EMIT && (section <= 3'd2 || section == 3'd7);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            timer           <= 3'd0;
            number          <= 28'd0;
            slot            <= 10'd0;
            orbit           <= 20'd0;
            crossing        <= 12'd0;
            last            <= 5'd0;
            marked_short    <= 1'b0;
            aborted         <= 1'b0;
            scan_index      <= 6'd0;
            scan_frame      <= 12'd0;
            scan_address    <= 10'd0;
            scanning        <= 1'b0;
            section         <= 3'd0;
            item            <= 6'd0;
            overflow_decide <= 1'b0;
        end else begin
            overflow_decide <= 1'b0;
            scanning        <= 1'b0;
            if (state != IDLE && !fifo_open)
                aborted <= 1'b1;

            case (state)
                IDLE:
                    if (take) begin
                        {number, slot, orbit, crossing, last, marked_short} <= head;
                        aborted <= 1'b0;
                        timer   <= 3'd0;
                        state   <= DECIDE;
                    end

                // The room is read once the previous event's last write is
                // counted in it
                DECIDE:
                    if (timer != 3'd4)
                        timer <= timer + 3'd1;
                    else if (!marked_short && fits_full) begin
                        scan_index   <= 6'd0;
                        scan_frame   <= crossing;
                        scan_address <= slot;
                        scanning     <= 1'b1;
                        state        <= SCAN;
                    end else begin
                        overflow_decide <= 1'b1;
                        section         <= 3'd0;
                        item            <= 6'd0;
                        state           <= fits_short ? EMIT : IDLE;
                    end

                // Frames c to c + W + 4, one per cycle
                SCAN:
                    if (scan_index == {1'b0, last} + 6'd5) begin
                        timer <= 3'd0;
                        state <= DRAIN;
                    end else begin
                        scanning     <= 1'b1;
                        scan_index   <= scan_index + 6'd1;
                        scan_frame   <= frame_next;
                        scan_address <= scan_address + 10'd1;
                    end

                DRAIN:
                    if (timer == DRAIN_CYCLES) begin
                        section <= 3'd0;
                        item    <= 6'd0;
                        state   <= EMIT;
                    end else
                        timer <= timer + 3'd1;

                // Headers, links 0 to 2, primitives, trailer
                EMIT:
                    if (section == 3'd7)
                        state <= IDLE;
                    else if (emit_item)
                        item <= item + 6'd1;
                    else begin
                        section <= section + 3'd1;
                        item    <= 6'd0;
                    end

                default:
                    state <= IDLE;
            endcase
        end
    end

    // Largest event, 4 W + 19 words, and four words for each waiting accept.
    // The room is compared a cycle ahead, inside the wait of DECIDE.
    always @(posedge clk) begin
        need_full  <= {5'd0, last, 2'b00} + 12'd23 + {5'd0, queue_count, 2'b00};
        fits_full  <= room >= need_full;
        fits_short <= room >= 12'd4;
    end

    // ========================================================================
    // Scan pipeline
    // ========================================================================

    // Stage 0 addresses the RAMs, stage 1 has their output, stage 2 a fabric
    // copy, stage 3 the syndromes, stage 4 the decoded words, stage 5 the
    // frame checks and stage 6 the window decision, which writes the event
    // buffers.
    reg         active_1, active_2, active_3, active_4, active_5;
    reg  [5:0]  index_1, index_2, index_3, index_4, index_5;
    reg  [11:0] frame_1, frame_2, frame_3, frame_4;
    reg  [116:0] slot_r;
    reg  [23:0] ring_r;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            active_1 <= 1'b0;
            active_2 <= 1'b0;
            active_3 <= 1'b0;
            active_4 <= 1'b0;
            active_5 <= 1'b0;
        end else begin
            active_1 <= scanning;
            active_2 <= active_1;
            active_3 <= active_2;
            active_4 <= active_3;
            active_5 <= active_4;
        end
    end

    always @(posedge clk) begin
        index_1 <= scan_index;
        index_2 <= index_1;
        index_3 <= index_2;
        index_4 <= index_3;
        index_5 <= index_4;
        frame_1 <= scan_frame;
        frame_2 <= frame_1;
        frame_3 <= frame_2;
        frame_4 <= frame_3;
        slot_r  <= slot_q;
        ring_r  <= ring_q;
    end

    // Decode
    wire [95:0] decoded;
    wire [2:0]  corrected;
    wire [2:0]  uncorrected;

    secded_decoder decoder_0 (.clk(clk), .code(slot_r[38:0]), .data(decoded[31:0]),
                              .corrected(corrected[0]), .uncorrected(uncorrected[0]));
    secded_decoder decoder_1 (.clk(clk), .code(slot_r[77:39]), .data(decoded[63:32]),
                              .corrected(corrected[1]), .uncorrected(uncorrected[1]));
    secded_decoder decoder_2 (.clk(clk), .code(slot_r[116:78]), .data(decoded[95:64]),
                              .corrected(corrected[2]), .uncorrected(uncorrected[2]));

    reg  [95:0] word_4;
    reg  [2:0]  corrected_4;
    reg  [2:0]  uncorrected_4;

    always @(posedge clk) begin
        word_4        <= decoded;
        corrected_4   <= corrected & {3{active_3}};
        uncorrected_4 <= uncorrected & {3{active_3}};
    end

    // Frame checks: own frame, hit within the allowance of its frame
    reg  [2:0]  usable_5;
    reg  [2:0]  bad_5;
    reg  [2:0]  timely_5;
    reg  [8:0]  age_5;
    reg  [71:0] hit_5;
    reg  [2:0]  corrected_5;
    reg  [2:0]  uncorrected_5;
    reg  [38:0] age;

    // An age of 4628 to 4632 is a hit of the previous orbit, 0 to 4 behind
    always @*
        for (link = 0; link < 3; link = link + 1)
            age[13*link +: 13] = {1'b0, frame_4} - {1'b0, word_4[32*link + 12 +: 12]};

    always @(posedge clk) begin
        for (link = 0; link < 3; link = link + 1) begin
            usable_5[link]       <= !uncorrected_4[link] && word_4[32*link +: 6] == frame_4[5:0];
            bad_5[link]          <= word_4[32*link + 30];
            timely_5[link]       <= word_4[32*link + 31]
                                    && (age[13*link +: 13] <= 13'd4
                                        || (age[13*link +: 13] >= 13'd4628
                                            && age[13*link +: 13] <= 13'd4632));
            age_5[3*link +: 3]   <= age[13*link +: 3] + (age[13*link + 12] ? 3'd4 : 3'd0);
            hit_5[24*link +: 24] <= word_4[32*link + 6 +: 24];
        end
        corrected_5   <= corrected_4;
        uncorrected_5 <= uncorrected_4;
    end

    // Hit crossing frame - age within c .. c + W - 1
    reg  [2:0]  keep;
    reg  [71:0] hit_6;
    reg  [20:0] offset;

    always @*
        for (link = 0; link < 3; link = link + 1)
            offset[7*link +: 7] = {1'b0, index_5} - {4'd0, age_5[3*link +: 3]};

    always @(posedge clk or posedge rst)
        if (rst)
            keep <= 3'b000;
        else
            for (link = 0; link < 3; link = link + 1)
                keep[link] <= active_5 && usable_5[link] && timely_5[link]
                              && !offset[7*link + 6] && offset[7*link +: 6] <= {1'b0, last};

    always @(posedge clk)
        hit_6 <= hit_5;

    // ========================================================================
    // Event buffers
    // ========================================================================

    reg  [23:0] link_buffer_0 [0:63];
    reg  [23:0] link_buffer_1 [0:63];
    reg  [23:0] link_buffer_2 [0:63];
    reg  [28:0] prim_buffer   [0:31];
    reg  [23:0] link_q_0;
    reg  [23:0] link_q_1;
    reg  [23:0] link_q_2;
    reg  [28:0] prim_q;
    wire        prim_keep = active_2 && index_2 <= {1'b0, last} && ring_r[23:22] != 2'b00;

    always @(posedge clk) begin
        if (keep[0])
            link_buffer_0[hit_count[5:0]] <= hit_6[23:0];
        if (keep[1])
            link_buffer_1[hit_count[11:6]] <= hit_6[47:24];
        if (keep[2])
            link_buffer_2[hit_count[17:12]] <= hit_6[71:48];
        if (prim_keep)
            prim_buffer[prim_count[4:0]] <= {index_2[4:0], ring_r};
        link_q_0 <= link_buffer_0[item];
        link_q_1 <= link_buffer_1[item];
        link_q_2 <= link_buffer_2[item];
        prim_q   <= prim_buffer[item[4:0]];
    end

    // Counts and flags, cleared when an event is taken
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hit_count    <= 18'd0;
            prim_count   <= 6'd0;
            flags        <= 6'd0;
        end else if (take) begin
            hit_count    <= 18'd0;
            prim_count   <= 6'd0;
            flags        <= 6'd0;
        end else begin
            for (link = 0; link < 3; link = link + 1)
                hit_count[6*link +: 6] <= hit_count[6*link +: 6] + {5'd0, keep[link]};
            prim_count <= prim_count + {5'd0, prim_keep};
            flags[0]   <= flags[0] | (|corrected_5);
            flags[1]   <= flags[1] | (|uncorrected_5);
            flags[5:3] <= flags[5:3] | (usable_5 & bad_5 & {3{active_5}});
            if (overflow_decide)
                flags[2] <= 1'b1;
        end
    end

    // ========================================================================
    // Event words into the derandomizer
    // ========================================================================

    // The counts are final several cycles before the headers leave
    reg  [6:0]  hit_total;
    reg  [7:0]  word_total;
    reg         emit_1;
    reg  [2:0]  section_1;

    always @(posedge clk) begin
        hit_total  <= {1'b0, hit_count[5:0]} + {1'b0, hit_count[11:6]} + {1'b0, hit_count[17:12]};
        word_total <= {1'b0, hit_total} + {2'b00, prim_count} + 8'd4;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            emit_1     <= 1'b0;
            section_1  <= 3'd0;
            fifo_write <= 1'b0;
            fifo_word  <= 33'd0;
        end else begin
            emit_1     <= emit_item || emit_fixed;
            section_1  <= section;
            fifo_write <= emit_1 && !aborted && fifo_open;
            case (section_1)
                3'd0:    fifo_word <= {1'b0, 4'hA, number};
                3'd1:    fifo_word <= {1'b0, orbit, crossing};
                3'd2:    fifo_word <= {1'b0, 2'b00, last + 6'd1, 1'b0, hit_total, 2'b00, prim_count,
                                       2'b00, flags};
                3'd3:    fifo_word <= {1'b0, 2'd0, 6'd0, link_q_0};
                3'd4:    fifo_word <= {1'b0, 2'd1, 6'd0, link_q_1};
                3'd5:    fifo_word <= {1'b0, 2'd2, 6'd0, link_q_2};
                3'd6:    fifo_word <= {1'b0, 3'd0, prim_q};
                default: fifo_word <= {1'b1, 4'hF, 20'd0, word_total};
            endcase
        end

    // The eth side uses registered flags and the RAM output register, and
    // the engine side keeps the direct full flag
    async_fifo #(
        .WIDTH            (33),
        .ADDR_BITS        (11),
        .REGISTERED_WRITE (0),
        .REGISTERED_READ  (1)
    ) derandomizer (
        .wr_clk   (clk),
        .wr_rst   (rst),
        .wr_en    (fifo_write),
        .wr_data  (fifo_word),
        .wr_open  (fifo_open),
        .wr_full  (fifo_full),
        .rd_clk   (eth_clk),
        .rd_rst   (eth_rst),
        .rd_pop   (event_ready),
        .rd_valid (event_valid),
        .rd_data  ({event_last, event_data}),
        .rd_open  (fifo_ready)
    );

    assign event_open = fifo_ready;

    // ========================================================================
    // Counter pulses
    // ========================================================================

    // Up to three ECC events and two overflows can occur in one cycle, so
    // each counter pulse is spread over the following cycles
    reg  [7:0] corrected_pending;
    reg  [7:0] uncorrected_pending;
    reg  [3:0] overflow_pending;
    wire       dropped = accept_3 && queue_full;

    function automatic [1:0] ones(input [2:0] bits);
        ones = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
    endfunction

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            corrected_pending   <= 8'd0;
            uncorrected_pending <= 8'd0;
            overflow_pending    <= 4'd0;
            ev_ecc_corrected    <= 1'b0;
            ev_ecc_uncorrected  <= 1'b0;
            ev_overflow         <= 1'b0;
            ev_event_built      <= 1'b0;
        end else begin
            corrected_pending   <= corrected_pending + {6'd0, ones(corrected_5)}
                                 - {7'd0, corrected_pending != 8'd0};
            uncorrected_pending <= uncorrected_pending + {6'd0, ones(uncorrected_5)}
                                 - {7'd0, uncorrected_pending != 8'd0};
            overflow_pending    <= overflow_pending + {3'd0, dropped} + {3'd0, overflow_decide}
                                 - {3'd0, overflow_pending != 4'd0};
            ev_ecc_corrected    <= corrected_pending != 8'd0;
            ev_ecc_uncorrected  <= uncorrected_pending != 8'd0;
            ev_overflow         <= overflow_pending != 4'd0;
            ev_event_built      <= fifo_write && fifo_word[32];
        end
    end

    // The resync clear leaves the buffer and the ring untouched, and the
    // upper bits of the counts are beyond the event's fields
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, resync_clear, frame_missing, orbit_count[31:20], prim_word_cross[15:10]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
