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
    // gate. The gate length is taken when a gate starts.
    reg         run_before;
    reg         opened;
    reg  [15:0] gate_orbits;
    reg  [15:0] orbits;
    reg         bank;
    reg         gate_full;
    wire        orbit_frame = frame_strobe && !frame_bad && frame[23];
    wire        boundary    = orbit_frame && run_before && opened;
    wire        closing     = boundary && gate_full;
    wire [15:0] gate_next   = gate_stable == 16'd0 ? 16'd1 : gate_stable;

    always @(posedge clk or posedge rst)
        if (rst) begin
            run_before  <= 1'b0;
            opened      <= 1'b0;
            gate_orbits <= 16'd1;
            orbits      <= 16'd0;
            bank        <= 1'b0;
            gate_full   <= 1'b1;
        end else begin
            // Orbit frames are an orbit apart, so the comparison may lag a cycle
            gate_full <= orbits + 16'd1 >= gate_orbits;

            if (frame_strobe)
                run_before <= link_run;
            if (orbit_frame && !opened) begin
                opened      <= 1'b1;
                gate_orbits <= gate_next;
                orbits      <= 16'd0;
            end else if (closing) begin
                gate_orbits <= gate_next;
                orbits      <= 16'd0;
                bank        <= !bank;
            end else if (boundary)
                orbits <= orbits + 16'd1;
        end

    // ========================================================================
    // Counts
    // ========================================================================

    // Words {bank, channel} of one block RAM. A word not yet written in the
    // current gate reads as zero, which the fresh bits record. One wire has
    // at most one hit per frame, so a gate of 65,535 orbits counts up to
    // 233,566,740 and 28 bits never wrap.
    reg  [27:0] counts [0:127];
    reg  [27:0] stored;
    reg  [27:0] stored_q;
    reg  [63:0] written [0:1];

    wire        count_bank = closing ? !bank : bank;
    wire [6:0]  count_word = {count_bank, hit[23:18]};

    // Three stages: RAM read, RAM output registered, add and write
    reg         s1_valid, s2_valid;
    reg  [6:0]  s1_word, s2_word;
    reg         s1_fresh, s2_fresh;

    // Register reads take the RAM port in cycles without a hit, and wait
    // while a hit of the gate that just closed is still to be written.
    wire        read_access;
    wire [15:0] read_address;
    reg         read_waiting;
    reg  [5:0]  read_channel;
    wire        frozen_busy = (s1_valid && s1_word[6] != bank) || (s2_valid && s2_word[6] != bank);
    wire        read_now    = read_waiting && !hit_valid && !frozen_busy;
    wire [6:0]  read_word   = {!bank, read_channel};
    wire [6:0]  ram_word    = hit_valid ? count_word : read_word;

    always @(posedge clk) begin
        stored   <= counts[ram_word];
        stored_q <= stored;
    end

    // A hit reads the RAM two edges before its own write, so the words
    // written at those two edges are forwarded, newest first.
    reg         match_1, match_2;
    reg  [27:0] value_1, value_2;
    reg         written_valid;
    reg  [6:0]  written_word;
    reg         read_valid_1, read_valid_2;
    reg         read_fresh_1, read_fresh_2;
    wire [27:0] add_base = match_1 ? value_1 : match_2 ? value_2 : s2_fresh ? 28'd0 : stored_q;
    wire [27:0] add_next = add_base + 28'd1;

    always @(posedge clk)
        if (s2_valid)
            counts[s2_word] <= add_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            s1_valid      <= 1'b0;
            s2_valid      <= 1'b0;
            s1_word       <= 7'd0;
            s2_word       <= 7'd0;
            s1_fresh      <= 1'b0;
            s2_fresh      <= 1'b0;
            match_1       <= 1'b0;
            match_2       <= 1'b0;
            value_1       <= 28'd0;
            value_2       <= 28'd0;
            written_valid <= 1'b0;
            written_word  <= 7'd0;
            read_valid_1  <= 1'b0;
            read_valid_2  <= 1'b0;
            read_fresh_1  <= 1'b0;
            read_fresh_2  <= 1'b0;
            written[0]    <= 64'd0;
            written[1]    <= 64'd0;
        end else begin
            s1_valid <= hit_valid;
            s1_word  <= count_word;
            s1_fresh <= closing || !written[bank][hit[23:18]];
            s2_valid <= s1_valid;
            s2_word  <= s1_word;
            s2_fresh <= s1_fresh;

            match_1       <= s1_valid && s2_valid && s2_word == s1_word;
            match_2       <= s1_valid && written_valid && written_word == s1_word;
            value_1       <= add_next;
            value_2       <= value_1;
            written_valid <= s2_valid;
            written_word  <= s2_word;

            read_valid_1 <= read_now;
            read_valid_2 <= read_valid_1;
            read_fresh_1 <= !written[!bank][read_channel];
            read_fresh_2 <= read_fresh_1;

            if (closing)
                written[!bank] <= 64'd0;
            if (hit_valid)
                written[count_bank][hit[23:18]] <= 1'b1;
        end

    // ========================================================================
    // Register access
    // ========================================================================

    // Every address that reaches this link is one of its 64 rates, so the
    // decode has already been done on the eth side.
    reg         access_done;
    reg  [31:0] access_rdata;
    wire        access_write;

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_waiting <= 1'b0;
            read_channel <= 6'd0;
            access_done  <= 1'b0;
            access_rdata <= 32'd0;
        end else begin
            access_done <= 1'b0;
            if (read_access && access_write) begin
                access_done  <= 1'b1;
                access_rdata <= 32'd0;
            end else if (read_access) begin
                read_waiting <= 1'b1;
                read_channel <= read_address[7:2];
            end else if (read_now)
                read_waiting <= 1'b0;
            if (read_valid_2) begin
                access_done  <= 1'b1;
                access_rdata <= {4'd0, read_fresh_2 ? 28'd0 : stored_q};
            end
        end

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
