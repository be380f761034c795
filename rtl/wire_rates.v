// ============================================================================
// wire_rates.v  Per-wire hit rates over an orbit gate
// ============================================================================

module wire_rates (
    input  wire        clk,
    input  wire        rst,

    input  wire        frame_strobe,
    input  wire [31:0] frame,
    input  wire        frame_bad,
    input  wire        hit_valid,
    input  wire [23:0] hit,
    input  wire        link_run,

    input  wire [15:0] rate_gate,

    input  wire        req,
    input  wire [3:0]  tag,
    input  wire        write,
    input  wire [15:0] address,
    input  wire [31:0] wdata,
    output wire        ack_toggle,
    output wire [3:0]  ack_tag,
    output wire [31:0] rdata,
    output wire [1:0]  ack_status
);

    // ========================================================================
    // Gate length
    // ========================================================================

    // RATE_GATE changes only on a register write. Its bits are synchronized
    // one by one and the value is taken only when two consecutive samples
    // agree, because bits that cross in different cycles leave a mixed value
    // for one cycle at most.
    reg  [15:0] gate_sync [0:1];
    reg  [15:0] gate_seen;
    reg  [15:0] gate_stable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            gate_sync[0] <= 16'd1;
            gate_sync[1] <= 16'd1;
            gate_seen    <= 16'd1;
            gate_stable  <= 16'd1;
        end else begin
            gate_sync[0] <= rate_gate;
            gate_sync[1] <= gate_sync[0];
            gate_seen    <= gate_sync[1];
            if (gate_seen == gate_sync[1])
                gate_stable <= gate_seen;
        end

    // ========================================================================
    // Gate
    // ========================================================================

    // A gate ends at a good orbit frame of the running link. The frame that
    // starts the link is not a gate end, so a relock never closes a short
    // gate. The gate length is taken when a gate starts, and the orbits left
    // in the gate are counted down.
    reg         run_before;
    reg         opened;
    reg         closed;
    reg  [15:0] orbits_left;
    reg         gate_full;
    wire        orbit_frame = frame_strobe && !frame_bad && frame[23];
    wire        boundary    = orbit_frame && run_before && opened;
    wire        closing     = boundary && gate_full;

    always @(posedge clk or posedge rst)
        if (rst) begin
            run_before  <= 1'b0;
            opened      <= 1'b0;
            closed      <= 1'b0;
            orbits_left <= 16'd1;
            gate_full   <= 1'b1;
        end else begin
            // Orbit frames are an orbit apart, so the comparison may lag a
            // cycle. A length of 0 ends the gate at its first orbit frame,
            // as a length of 1 does.
            gate_full <= orbits_left <= 16'd1;

            if (frame_strobe)
                run_before <= link_run;
            if (orbit_frame && !opened) begin
                opened      <= 1'b1;
                orbits_left <= gate_stable;
            end else if (closing) begin
                closed      <= 1'b1;
                orbits_left <= gate_stable;
            end else if (boundary)
                orbits_left <= orbits_left - 16'd1;
        end

    // ========================================================================
    // Banks
    // ========================================================================

    // Three banks of 64 words in one block RAM take turns as the counting,
    // the frozen and the spare bank. The spare bank is cleared while the
    // gate runs, so it starts the next gate at zero. A gate lasts at least
    // an orbit, and the clear takes 64 cycles without a hit or a register
    // read. After reset the counting bank is cleared first and the spare
    // bank next, and the frozen bank reads as zero until the first gate
    // closes. The first hit after reset comes after lane lock, at least 64
    // frames (128 cycles) later.
    reg  [1:0]  counting_bank;
    reg  [1:0]  frozen_bank;
    reg  [1:0]  spare_bank;
    reg         clearing;
    reg  [7:0]  clear_word;
    wire        clear_now;
    wire        clear_last = clear_word[5:0] == 6'd63 && clear_word[7:6] == spare_bank;

    always @(posedge clk or posedge rst)
        if (rst) begin
            counting_bank <= 2'd0;
            frozen_bank   <= 2'd2;
            spare_bank    <= 2'd1;
            clearing      <= 1'b1;
            clear_word    <= 8'd0;
        end else if (closing) begin
            counting_bank <= spare_bank;
            frozen_bank   <= counting_bank;
            spare_bank    <= frozen_bank;
            clearing      <= 1'b1;
            clear_word    <= {frozen_bank, 6'd0};
        end else if (clear_now) begin
            clearing   <= !clear_last;
            clear_word <= clear_word + 8'd1;
        end

    // ========================================================================
    // Counts
    // ========================================================================

    // One wire has at most one hit per frame, so a gate of 65,535 orbits
    // counts up to 233,566,740 and 28 bits never wrap. A hit is registered,
    // reads its word, waits for the RAM output register and writes its sum.
    // A hit on the word of a hit still in flight is added to that hit's
    // write instead, so no read ever uses a word written at the same edge.
    // A clear passes through the same stages with its sum forced to zero.
    (* no_rw_check *)
    reg  [27:0] counts [0:255];
    reg  [27:0] stored;
    reg  [27:0] stored_q;

    reg         hit_q;
    reg  [7:0]  hit_word;
    reg         s1_valid, s2_valid;
    reg         s1_clear, s2_clear;
    reg  [7:0]  s1_word, s2_word;
    reg         s2_extra;
    reg         merge_2;
    wire [7:0]  hit_next = {closing ? spare_bank : counting_bank, hit[23:18]};
    wire        merge_1  = hit_q && s1_valid && !s1_clear && s1_word == hit_word;
    wire [1:0]  step    = s2_clear ? 2'd0 : {s2_extra || merge_2, s2_extra == merge_2};
    wire [27:0] add_next = stored_q + {26'd0, step};

    // Register reads take the RAM port in cycles without a hit, and wait
    // while a hit of the gate that just closed is still to be written.
    wire        read_access;
    wire [15:0] read_address;
    reg         read_waiting;
    reg  [5:0]  read_channel;
    wire        frozen_busy = (s1_valid && s1_word[7:6] == frozen_bank)
                           || (s2_valid && s2_word[7:6] == frozen_bank);
    wire        read_now    = read_waiting && !hit_q && !frozen_busy;

    assign clear_now = clearing && !hit_q && !read_now;

    always @(posedge clk) begin
        stored   <= counts[hit_q ? hit_word : {frozen_bank, read_channel}];
        stored_q <= s1_clear ? 28'd0 : stored;
    end

    always @(posedge clk)
        if (s2_valid)
            counts[s2_word] <= add_next;

    reg         read_valid_1, read_valid_2;
    reg         read_closed_1, read_closed_2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            hit_q         <= 1'b0;
            hit_word      <= 8'd0;
            s1_valid      <= 1'b0;
            s2_valid      <= 1'b0;
            s1_clear      <= 1'b0;
            s2_clear      <= 1'b0;
            s1_word       <= 8'd0;
            s2_word       <= 8'd0;
            s2_extra      <= 1'b0;
            merge_2       <= 1'b0;
            read_valid_1  <= 1'b0;
            read_valid_2  <= 1'b0;
            read_closed_1 <= 1'b0;
            read_closed_2 <= 1'b0;
        end else begin
            // The match with the hit two stages ahead is taken a cycle early,
            // so the comparison stays off the path into the adder
            hit_q    <= hit_valid;
            hit_word <= hit_next;
            merge_2  <= hit_valid && s1_valid && !s1_clear && s1_word == hit_next;

            s1_valid <= (hit_q && !merge_1 && !merge_2) || clear_now;
            s1_clear <= clear_now;
            s1_word  <= hit_q ? hit_word : clear_word;
            s2_valid <= s1_valid;
            s2_clear <= s1_clear;
            s2_word  <= s1_word;
            s2_extra <= merge_1;

            read_valid_1  <= read_now;
            read_valid_2  <= read_valid_1;
            read_closed_1 <= closed;
            read_closed_2 <= read_closed_1;
        end

`ifndef SYNTHESIS
    // A bank must be clear before its first hit, so no hit may meet a clear
    // of its bank, and the spare bank must be clear before the gate ends
    wire clear_met = (clearing && hit_word[7:6] == clear_word[7:6])
                  || (s1_valid && s1_clear && hit_word[7:6] == s1_word[7:6])
                  || (s2_valid && s2_clear && hit_word[7:6] == s2_word[7:6]);

    always @(posedge clk)
        if (!rst && ((hit_q && clear_met) || (clearing && closing))) begin
            $display("wire_rates: a hit or a gate end met a bank still being cleared");
            $stop;
        end
`endif

    // ========================================================================
    // Register access
    // ========================================================================

    // Every address that reaches this link is one of its 64 rates, so the
    // decode has already been done on the eth side. The read data matter
    // only in the cycle of access_done, and a write returns zero.
    reg         access_done;
    reg  [31:0] access_rdata;
    wire        access_write;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_waiting <= 1'b0;
            read_channel <= 6'd0;
            access_done  <= 1'b0;
        end else begin
            access_done <= read_valid_2 || (read_access && access_write);
            if (read_access && !access_write) begin
                read_waiting <= 1'b1;
                read_channel <= read_address[7:2];
            end else if (read_now)
                read_waiting <= 1'b0;
        end

    always @(posedge clk)
        access_rdata <= {4'd0, read_valid_2 && read_closed_2 ? stored_q : 28'd0};

    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] access_wdata;
    wire        unused = &{1'b0, access_wdata, read_address[15:8], read_address[1:0],
                           frame[31:24], frame[22:0], hit[17:0]};
    /* verilator lint_on UNUSEDSIGNAL */

    reg_link_target target (
        .clk            (clk),
        .rst            (rst),
        .req            (req),
        .tag            (tag),
        .write          (write),
        .address        (address),
        .wdata          (wdata),
        .ack_toggle     (ack_toggle),
        .ack_tag        (ack_tag),
        .rdata          (rdata),
        .ack_status     (ack_status),
        .access         (read_access),
        .access_write   (access_write),
        .access_address (read_address),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .access_rdata   (access_rdata),
        .access_status  (2'd0)
    );

endmodule
