// ============================================================================
// readout_tb.sv  Readout unit testbench with its own event reference
// ============================================================================

`timescale 1ns/1ps

module readout_tb;

    localparam int ORBIT  = 3564;
    localparam int SLOTS  = 1024;
    localparam int FIFO   = 2048;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic    clk     = 1'b0;
    logic    eth_clk = 1'b0;
    realtime eth_half = 4.0;

    always #6.25 clk = ~clk;

    initial forever #(eth_half) eth_clk = ~eth_clk;

    // eth clock half period wanders between 3.96 and 4.04 ns
    always @(posedge eth_clk)
        if ($urandom_range(0, 31) == 0) begin
            eth_half = eth_half + ($urandom_range(0, 1) != 0 ? 0.001 : -0.001);
            if (eth_half > 4.04) eth_half = 4.04;
            if (eth_half < 3.96) eth_half = 3.96;
        end

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        rst = 1'b1;
    logic        eth_rst = 1'b1;
    logic [15:0] cross_count = '0;
    logic        cross_phase = 1'b0;
    logic [11:0] orbit_crossing = '0;
    logic [31:0] orbit_count = '0;
    logic        sync_ok = 1'b0;
    logic        accept_pulse = 1'b0;
    logic        resync_clear = 1'b0;
    logic [2:0]  frame_ok = '0;
    logic [2:0]  frame_missing = '0;
    logic [2:0]  hit_valid = '0;
    logic [71:0] hit = '0;
    logic [23:0] prim_word = '0;
    logic [15:0] prim_word_cross = '0;
    logic        prim_word_valid = 1'b0;
    logic [11:0] accept_latency = 12'd500;
    logic [5:0]  window = 6'd16;
    logic        inject_single = 1'b0;
    logic        inject_double = 1'b0;
    logic        ev_event_built, ev_ecc_corrected, ev_ecc_uncorrected, ev_overflow;
    logic [31:0] event_data;
    logic        event_last, event_valid;
    logic        event_ready = 1'b0;
    logic        event_open;

    readout dut (.*);

    // ========================================================================
    // Results
    // ========================================================================

    int passed = 0;
    int failed = 0;

    function automatic void check(bit ok, string what);
        if (ok)
            passed++;
        else begin
            failed++;
            if (failed <= 20)
                $display("FAIL at %0t: %s", $realtime, what);
        end
    endfunction

    // ========================================================================
    // SECDED (39,32) from the Design Specification, section 12.1
    // ========================================================================

    function automatic logic [38:0] encode(logic [31:0] data);
        logic [38:0] code = '0;
        int data_bit = 0;
        for (int position = 1; position <= 38; position++)
            if ((position & (position - 1)) != 0) begin
                code[position] = data[data_bit];
                data_bit++;
            end
        for (int check_bit = 1; check_bit <= 32; check_bit = check_bit * 2) begin
            logic parity = 1'b0;
            for (int position = 1; position <= 38; position++)
                if ((position & check_bit) != 0)
                    parity ^= code[position];
            code[check_bit] = parity;
        end
        code[0] = ^code[38:1];
        return code;
    endfunction

    function automatic logic [31:0] decode(logic [38:0] code, output bit corrected,
                                           output bit uncorrected);
        int syndrome = 0;
        bit odd = ^code;
        logic [31:0] data = '0;
        int data_bit = 0;
        corrected = 1'b0;
        uncorrected = 1'b0;
        for (int position = 1; position <= 38; position++)
            if (code[position])
                syndrome ^= position;
        if (syndrome != 0 && !odd)
            uncorrected = 1'b1;
        else if (odd) begin
            if (syndrome > 38)
                uncorrected = 1'b1;
            else begin
                code[syndrome] = ~code[syndrome];
                corrected = 1'b1;
            end
        end
        for (int position = 1; position <= 38; position++)
            if ((position & (position - 1)) != 0) begin
                data[data_bit] = code[position];
                data_bit++;
            end
        return data;
    endfunction

    function automatic int modulo(int value, int base);
        int result = value % base;
        return result < 0 ? result + base : result;
    endfunction

    function automatic int floor_div(int value, int base);
        return (value - modulo(value, base)) / base;
    endfunction

    // ========================================================================
    // Reference state: slots, primitive ring, expected events
    // ========================================================================

    logic [31:0] slot_data [3][SLOTS];
    logic [38:0] slot_flip [3][SLOTS];
    logic [23:0] ring [SLOTS];

    typedef enum int { FULL, SHORT, DROP } kind_t;

    class Expected;
        int          epoch;
        int          number;
        kind_t       kind;
        bit          lossable;
        int          corrected;
        int          uncorrected;
        logic [31:0] words[$];
    endclass

    Expected expected[$];
    int      epoch = 0;
    int      event_number = 0;

    // counts expected since the last checkpoint
    int exp_built = 0, exp_overflow = 0, exp_corrected = 0, exp_uncorrected = 0;
    int got_built = 0, got_overflow = 0, got_corrected = 0, got_uncorrected = 0;

    always @(posedge clk) begin
        got_built       += int'(ev_event_built);
        got_overflow    += int'(ev_overflow);
        got_corrected   += int'(ev_ecc_corrected);
        got_uncorrected += int'(ev_ecc_uncorrected);
    end

    function automatic void clear_reference();
        for (int link = 0; link < 3; link++)
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_data[link][slot] = '0;
                slot_flip[link][slot] = '0;
            end
        for (int slot = 0; slot < SLOTS; slot++)
            ring[slot] = '0;
    endfunction

    // Event of the Design Specification, section 12.2, for an accept in
    // crossing a with latency L and window W
    function automatic Expected build(int a, int latency, int span, kind_t kind);
        Expected event_ = new();
        int c = a - latency;
        logic [31:0] hits[$];
        logic [31:0] prims[$];
        logic [7:0]  flags = '0;

        event_.epoch = epoch;
        event_.number = event_number;
        event_.kind = kind;
        event_.lossable = 1'b0;
        event_.corrected = 0;
        event_.uncorrected = 0;

        if (kind == FULL) begin
            for (int link = 0; link < 3; link++)
                for (int frame = c; frame <= c + span + 4; frame++) begin
                    int slot = modulo(frame, SLOTS);
                    int f = modulo(frame, ORBIT);
                    bit corrected, uncorrected;
                    logic [31:0] data;
                    data = decode(encode(slot_data[link][slot]) ^ slot_flip[link][slot],
                                  corrected, uncorrected);
                    if (corrected) begin
                        flags[0] = 1'b1;
                        event_.corrected++;
                    end
                    if (uncorrected) begin
                        flags[1] = 1'b1;
                        event_.uncorrected++;
                        continue;
                    end
                    if (int'(data[5:0]) != (f & 63))
                        continue;
                    if (data[30])
                        flags[3 + link] = 1'b1;
                    if (data[31]) begin
                        logic [23:0] word = data[29:6];
                        int delta = modulo(f - int'(word[17:6]), ORBIT);
                        int crossing = frame - delta;
                        if (delta <= 4 && crossing >= c && crossing < c + span)
                            hits.push_back({2'(link), 6'd0, word});
                    end
                end
            for (int n = c; n < c + span; n++) begin
                logic [23:0] word = ring[modulo(n, SLOTS)];
                if (n >= 0 && word[23:22] != 2'b00)
                    prims.push_back({8'(n - c), word});
            end
        end else
            flags[2] = 1'b1;

        if (kind != DROP) begin
            event_.words.push_back({4'hA, 28'(event_number)});
            event_.words.push_back({20'(floor_div(c, ORBIT)), 12'(modulo(c, ORBIT))});
            event_.words.push_back({8'(span), 8'(hits.size()), 8'(prims.size()), flags});
            foreach (hits[i])  event_.words.push_back(hits[i]);
            foreach (prims[i]) event_.words.push_back(prims[i]);
            event_.words.push_back({4'hF, 28'(event_.words.size() + 1)});
        end
        return event_;
    endfunction

    // ========================================================================
    // Engine-side stimulus
    // ========================================================================

    int  count = 0;
    bit  phase = 1'b0;
    bit  synced = 1'b0;
    int  orbit_position = 0;
    int  orbit_number = 0;
    int  cycle_number = 0;

    // settings of the next accept
    int  latency = 500;
    int  span = 16;
    int  raw_window = 16;

    // stimulus mix
    int  hit_percent = 40;
    int  bad_percent = 3;
    int  missing_percent = 3;
    int  late_percent = 10;
    int  prim_percent = 30;
    bit  peak_hits = 1'b0;

    // accepts by crossing, with their expected kind
    kind_t planned[int];
    bit    lossable_window = 1'b0;

    // injection
    logic [1:0] inject_request = 2'b00;
    logic [1:0] tb_pending = 2'b00;

    // derandomizer room as seen by the reference while the reader is held
    bit  track_room = 1'b0;
    int  room = FIFO;

    function automatic void drive_frame(int frame);
        int f = modulo(frame, ORBIT);
        for (int link = 0; link < 3; link++) begin
            int pick = $urandom_range(0, 99);
            bit ok = pick >= bad_percent + missing_percent;
            bit missing = pick < missing_percent;
            bit valid;
            logic [23:0] word = 24'($urandom);
            int delta;
            if (peak_hits) begin
                ok = 1'b1;
                missing = 1'b0;
            end
            valid = peak_hits || $urandom_range(0, 99) < hit_percent;
            if (!peak_hits && $urandom_range(0, 99) < late_percent)
                delta = $urandom_range(5, 12);
            else
                delta = peak_hits ? 0 : $urandom_range(0, 4);
            word[17:6] = 12'(modulo(f - delta, ORBIT));
            if (!peak_hits && $urandom_range(0, 99) < 2)
                word[17:6] = 12'($urandom_range(3564, 4095));
            frame_ok[link] = ok;
            frame_missing[link] = missing;
            // hit_valid on a frame that is not good must be ignored
            hit_valid[link] = ok ? valid : $urandom_range(0, 1) != 0;
            hit[24*link +: 24] = word;
            if (frame >= 0) begin
                slot_data[link][modulo(frame, SLOTS)] = {ok && valid, !ok, ok && valid ? word : 24'd0,
                                                         6'(f & 63)};
                slot_flip[link][modulo(frame, SLOTS)] = '0;
            end
        end
        if (frame >= 0) begin
            slot_flip[0][modulo(frame, SLOTS)] = {37'd0, tb_pending};
            tb_pending = 2'b00;
        end
    endfunction

    function automatic void do_accept(int a);
        kind_t kind = planned[a + 3];
        Expected event_;
        if (track_room) begin
            if (room >= 4 * span + 19)
                kind = FULL;
            else if (room >= 4)
                kind = SHORT;
            else
                kind = DROP;
        end
        event_ = build(a, latency, span, kind);
        event_.lossable = lossable_window;
        if (track_room)
            room -= event_.words.size();
        expected.push_back(event_);
        event_number++;
        if (kind != DROP)
            exp_built++;
        if (kind != FULL)
            exp_overflow++;
        exp_corrected += event_.corrected;
        exp_uncorrected += event_.uncorrected;
        planned.delete(a + 3);
    endfunction

    // One engine cycle: inputs change on the falling edge
    task automatic tick();
        @(negedge clk);
        cycle_number++;
        accept_pulse = 1'b0;
        prim_word_valid = 1'b0;
        inject_single = 1'b0;
        inject_double = 1'b0;
        if (synced) begin
            phase = !phase;
            if (!phase) begin
                count++;
                orbit_position++;
                if (orbit_position == ORBIT) begin
                    orbit_position = 0;
                    orbit_number++;
                end
            end
        end
        cross_count = 16'(count);
        cross_phase = phase;
        orbit_crossing = 12'(orbit_position);
        orbit_count = 32'(orbit_number);
        sync_ok = synced;

        if (inject_request != 2'b00) begin
            inject_single = inject_request == 2'b01;
            inject_double = inject_request == 2'b11;
            tb_pending = tb_pending | inject_request;
            inject_request = 2'b00;
        end

        if (!synced) begin
            frame_ok = '0;
            frame_missing = '0;
            hit_valid = '0;
        end else if (!phase) begin
            if (count >= 8)
                drive_frame(count - 8);
            else begin
                frame_ok = '0;
                frame_missing = '0;
                hit_valid = '0;
            end
            if (count >= 39) begin
                logic [23:0] word = 24'($urandom);
                if ($urandom_range(0, 99) >= prim_percent)
                    word[23:22] = 2'b00;
                prim_word = word;
                prim_word_cross = 16'(count - 39);
                prim_word_valid = 1'b1;
                ring[modulo(count - 39, SLOTS)] = word;
            end
            if (planned.exists(count)) begin
                accept_pulse = 1'b1;
                do_accept(count - 3);
            end
        end
    endtask

    task automatic ticks(int cycles);
        repeat (cycles) tick();
    endtask

    task automatic crossings(int number);
        repeat (2 * number) tick();
    endtask

    task automatic set_window(int value);
        raw_window = value;
        window = 6'(value);
        span = value == 0 ? 1 : value > 32 ? 32 : value;
    endtask

    task automatic set_latency(int value);
        latency = value;
        accept_latency = 12'(value);
    endtask

    // Plan an accept word in crossing a (the pulse comes at a + 3)
    task automatic plan(int a, kind_t kind);
        planned[a + 3] = kind;
    endtask

    // Count start after an engine reset, past the buffer clear
    task automatic start_count();
        synced = 1'b0;
        ticks(1100);
        count = 0;
        orbit_position = 0;
        orbit_number = 0;
        phase = 1'b1;
        synced = 1'b1;
    endtask

    // ========================================================================
    // Reader (eth domain)
    // ========================================================================

    logic [31:0] received[$];
    bit          hold_ready = 1'b0;
    bit          flush = 1'b0;
    int          events_received = 0;

    function automatic void take_event();
        Expected front;
        bit found = 1'b0;
        while (expected.size() > 0) begin
            front = expected.pop_front();
            if (front.kind != DROP && front.words[0] == received[0]) begin
                found = 1'b1;
                break;
            end
            check(front.kind == DROP || front.lossable,
                  $sformatf("event %0d of run %0d missing, received %08h", front.number, front.epoch,
                            received[0]));
        end
        check(found, $sformatf("received event %08h not expected", received[0]));
        if (found) begin
            bit same = received.size() == front.words.size();
            for (int i = 0; same && i < received.size(); i++)
                same = received[i] == front.words[i];
            check(same, $sformatf("event %0d of run %0d differs: %0d words, expected %0d",
                                  front.number, front.epoch, received.size(), front.words.size()));
            if (!same && failed <= 20)
                for (int i = 0; i < received.size() || i < front.words.size(); i++)
                    $display("  word %3d  got %08h  expected %08h", i,
                             i < received.size() ? received[i] : 32'hx,
                             i < front.words.size() ? front.words[i] : 32'hx);
        end
        events_received++;
    endfunction

    always @(posedge eth_clk) begin
        // The reader drops a partly received event while the FIFO is closed
        if (flush || !event_open) begin
            received.delete();
            flush = 1'b0;
        end
        if (event_valid && event_ready) begin
            received.push_back(event_data);
            if (event_last) begin
                take_event();
                received.delete();
            end
        end
    end

    always @(negedge eth_clk)
        event_ready <= !hold_ready && !eth_rst && $urandom_range(0, 9) != 0;

    // ========================================================================
    // Checkpoints
    // ========================================================================

    function automatic bit pending_events();
        foreach (expected[i])
            if (expected[i].kind != DROP && !expected[i].lossable)
                return 1'b1;
        return 1'b0;
    endfunction

    // Waits until every expected event has arrived, then compares the counter
    // pulses since the previous checkpoint when the phase was exact
    task automatic checkpoint(string name, bit exact);
        int waited = 0;
        while (pending_events() && waited < 40000) begin
            tick();
            waited++;
        end
        check(!pending_events(), $sformatf("%s: %0d events still missing", name, expected.size()));
        ticks(400);
        if (exact) begin
            check(exp_built > 0, $sformatf("%s: no event built", name));
            check(got_built == exp_built,
                  $sformatf("%s: %0d events built, expected %0d", name, got_built, exp_built));
            check(got_overflow == exp_overflow,
                  $sformatf("%s: %0d overflows, expected %0d", name, got_overflow, exp_overflow));
            check(got_corrected == exp_corrected,
                  $sformatf("%s: %0d corrected, expected %0d", name, got_corrected, exp_corrected));
            check(got_uncorrected == exp_uncorrected,
                  $sformatf("%s: %0d uncorrected, expected %0d", name, got_uncorrected,
                            exp_uncorrected));
        end
        $display("%-28s events %5d  built %4d  overflow %3d  corrected %3d  uncorrected %3d",
                 name, events_received, got_built, got_overflow, got_corrected, got_uncorrected);
        expected.delete();
        got_built = 0; got_overflow = 0; got_corrected = 0; got_uncorrected = 0;
        exp_built = 0; exp_overflow = 0; exp_corrected = 0; exp_uncorrected = 0;
    endtask

    // ========================================================================
    // Scenario
    // ========================================================================

    // Clusters of one to three accepts within W of each other, the clusters
    // far enough apart that the queue never holds four
    task automatic random_traffic(int accepts, int max_latency);
        int done = 0;
        while (done < accepts) begin
            int cluster = $urandom_range(1, 3);
            int a;
            int choice = $urandom_range(0, 5);
            set_window(choice == 0 ? 1 : choice == 1 ? 0 : choice == 2 ? 32 : choice == 3 ? 45 : 16);
            set_latency($urandom_range(span + 40, max_latency));
            a = count + 1;
            for (int i = 0; i < cluster; i++) begin
                plan(a, FULL);
                a += $urandom_range(1, span);
            end
            crossings(a - count + 2);
            crossings($urandom_range(330, 420));
            done += cluster;
        end
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        clear_reference();

        // Reset of both domains, then the count start
        ticks(8);
        eth_rst = 1'b0;
        rst = 1'b0;
        start_count();
        crossings(1100);

        // Random traffic at the reset settings and across the orbit boundary
        random_traffic(150, 600);
        checkpoint("random traffic", 1'b1);

        // Events across orbit boundaries, every frame with a hit
        set_window(32);
        set_latency(500);
        hit_percent = 95;
        late_percent = 0;
        for (int i = 0; i < 6; i++) begin
            int boundary;
            boundary = (count / ORBIT + 1) * ORBIT;
            plan(boundary - 34 + latency, FULL);
            plan(boundary - 16 + latency, FULL);
            plan(boundary - 2 + latency, FULL);
            crossings(boundary + latency - count + 60);
        end
        hit_percent = 40;
        late_percent = 10;
        checkpoint("orbit boundaries", 1'b1);

        // ECC injection, single and double, in either phase
        set_window(16);
        set_latency(500);
        for (int i = 0; i < 40; i++) begin
            ticks($urandom_range(0, 1));
            inject_request = $urandom_range(0, 2) == 0 ? 2'b11 : 2'b01;
            plan(count - 8 + latency - $urandom_range(1, span + 3), FULL);
            if ($urandom_range(0, 1) != 0) begin
                crossings($urandom_range(1, 4));
                inject_request = 2'b01;
            end
            crossings($urandom_range(50, 70));
        end
        crossings(700);
        checkpoint("ECC injection", 1'b1);

        // Latency at both ends of the exact range, builder idle
        for (int i = 0; i < 3; i++) begin
            set_window(i == 0 ? 1 : i == 1 ? 16 : 32);
            set_latency(span + 40);
            plan(count + 1, FULL);
            crossings(300);
            set_latency(1024);
            plan(count + 1, FULL);
            crossings(300);
        end
        set_latency(500);
        checkpoint("latency W + 40 and 1,024", 1'b1);

        // Peak events: 48 hits in 16 crossings at 100 kHz, reader stalling
        peak_hits = 1'b1;
        set_window(16);
        for (int i = 0; i < 25; i++) begin
            plan(count + 1, FULL);
            crossings(400);
        end
        peak_hits = 1'b0;
        checkpoint("peak events at 100 kHz", 1'b1);

        // Queue overflow: twelve accepts back to back at W = 16
        set_window(16);
        for (int i = 0; i < 12; i++)
            plan(count + 1 + i, i < 5 ? FULL : SHORT);
        crossings(500);
        checkpoint("queue of four", 1'b1);

        // Queue of sixteen: 22 accepts back to back at W = 32
        set_window(32);
        for (int i = 0; i < 22; i++)
            plan(count + 1 + i, i < 5 ? FULL : i < 17 ? SHORT : DROP);
        crossings(800);
        checkpoint("queue of sixteen", 1'b1);

        // Derandomizer overflow with the reader held
        hold_ready = 1'b1;
        hit_percent = 90;
        track_room = 1'b1;
        room = FIFO;
        set_window(32);
        for (int i = 0; i < 90; i++) begin
            plan(count + 1, FULL);
            crossings(room >= 4 * span + 19 ? 150 : 20);
        end
        track_room = 1'b0;
        crossings(200);
        hold_ready = 1'b0;
        hit_percent = 40;
        checkpoint("derandomizer overflow", 1'b1);

        // eth reset in the middle of an event
        random_traffic(15, 600);
        set_window(32);
        set_latency(500);
        for (int i = 0; i < 3; i++)
            plan(count + 1 + 4 * i, FULL);
        while (!(event_valid && event_ready && received.size() >= 2))
            tick();
        eth_rst = 1'b1;
        flush = 1'b1;
        foreach (expected[i])
            expected[i].lossable = 1'b1;
        lossable_window = 1'b1;
        plan(count + 2, FULL);
        ticks(5);
        eth_rst = 1'b0;
        crossings(200);
        lossable_window = 1'b0;
        checkpoint("eth reset", 1'b0);
        random_traffic(20, 600);
        checkpoint("after eth reset", 1'b1);

        // Engine reset in the middle of an event
        random_traffic(15, 600);
        set_window(32);
        for (int i = 0; i < 3; i++)
            plan(count + 1 + 4 * i, FULL);
        while (!(event_valid && event_ready && received.size() >= 2))
            tick();
        rst = 1'b1;
        flush = 1'b1;
        foreach (expected[i])
            expected[i].lossable = 1'b1;
        planned.delete();
        ticks(5);
        rst = 1'b0;
        epoch++;
        event_number = 0;
        tb_pending = 2'b00;
        clear_reference();
        start_count();
        checkpoint("engine reset", 1'b0);
        crossings(1100);
        random_traffic(30, 600);
        checkpoint("after engine reset", 1'b1);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "FAIL");
        $display("PASS");
        $finish;
    end

endmodule
