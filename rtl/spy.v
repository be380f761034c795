// ============================================================================
// spy.v  Frame spy of one link or the primitive stream
// ============================================================================

module spy (
    input  wire        eth_clk,
    input  wire        eth_rst,
    input  wire [1:0]  spy_source,
    input  wire        spy_arm,
    input  wire [31:0] spy_start,
    output wire [2:0]  spy_state,
    input  wire [9:0]  spy_read_index,
    output reg  [31:0] spy_read_data,

    input  wire [2:0]  rx_clk,
    input  wire [2:0]  rx_rst,
    input  wire [2:0]  frame_strobe,
    input  wire [95:0] frame,
    input  wire [2:0]  frame_bad,
    input  wire [2:0]  link_run,

    input  wire        engine_clk,
    input  wire        engine_rst,
    input  wire [23:0] prim_word,
    input  wire        prim_word_valid,
    input  wire [11:0] orbit_crossing,
    input  wire [31:0] orbit_count
);

    localparam [11:0] ORBIT_LAST = 12'd3563;

    // ========================================================================
    // Arm, eth side
    // ========================================================================

    // Each source has its own arm toggle. The status and the data come from
    // the source armed last. The toggles and the source have no reset, so an
    // eth reset never arms a source and the registers keep showing the
    // source armed last.
    /* verilator lint_off PROCASSINIT */
    reg [3:0] arm_toggle = 4'd0;
    reg [1:0] active     = 2'd0;
    /* verilator lint_on PROCASSINIT */

    always @(posedge eth_clk)
        if (spy_arm) begin
            arm_toggle[spy_source] <= !arm_toggle[spy_source];
            active                 <= spy_source;
        end

    // ========================================================================
    // Link sources, rx domains
    // ========================================================================

    // The link's count starts at the good orbit frame that starts the link,
    // which is orbit 0, crossing 0, and then follows every frame. Each
    // source registers its frame with the frame's position, and the capture
    // compares them in the next cycle. The position needs no reset, because
    // it is loaded at the start and used only from then on.
    wire [11:0]  capture_state;
    wire [127:0] capture_data;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_link
            reg         run_before;
            reg         counting;
            reg         strobe_q;
            reg  [31:0] lanes_q;
            reg  [19:0] orbit;
            reg  [11:0] crossing;
            wire [31:0] lanes = frame[32*k +: 32];
            wire        start = frame_strobe[k] && !frame_bad[k] && lanes[23] && !run_before;
            wire        wrap  = crossing == ORBIT_LAST;

            always @(posedge rx_clk[k] or posedge rx_rst[k])
                if (rx_rst[k]) begin
                    run_before <= 1'b0;
                    counting   <= 1'b0;
                    strobe_q   <= 1'b0;
                end else begin
                    strobe_q <= frame_strobe[k];
                    if (frame_strobe[k]) begin
                        run_before <= link_run[k];
                        counting   <= counting || start;
                    end
                end

            // Lane 3 in bits 31:24
            always @(posedge rx_clk[k]) begin
                lanes_q <= {lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]};
                if (start)
                    orbit <= 20'd0;
                else if (frame_strobe[k] && wrap)
                    orbit <= orbit + 20'd1;
                if (start || (frame_strobe[k] && wrap))
                    crossing <= 12'd0;
                else if (frame_strobe[k])
                    crossing <= crossing + 12'd1;
            end

            spy_capture capture (
                .clk        (rx_clk[k]),
                .rst        (rx_rst[k]),
                .arm_toggle (arm_toggle[k]),
                .start      (spy_start),
                .strobe     (strobe_q),
                .counted    (counting),
                .position   ({orbit, crossing}),
                .data       (lanes_q),
                .state      (capture_state[3*k +: 3]),
                .eth_clk    (eth_clk),
                .read_index (spy_read_index),
                .read_data  (capture_data[32*k +: 32])
            );
        end
    endgenerate

    // ========================================================================
    // Primitive source, engine domain
    // ========================================================================

    // The word offered with prim_word_valid leaves on the link in the next
    // crossing, so that crossing and its orbit identify the frame, and its
    // orbit flag is set when orbit_crossing is the last of the orbit.
    reg         prim_strobe;
    reg  [31:0] prim_position;
    reg  [31:0] prim_data;
    wire        last = orbit_crossing == ORBIT_LAST;

    always @(posedge engine_clk or posedge engine_rst)
        if (engine_rst)
            prim_strobe <= 1'b0;
        else
            prim_strobe <= prim_word_valid;

    always @(posedge engine_clk) begin
        prim_position <= {orbit_count[19:0] + {19'd0, last}, last ? 12'd0 : orbit_crossing + 12'd1};
        prim_data     <= {prim_word[23:22] != 2'd0, last, 6'd0, prim_word};
    end

    spy_capture prim_capture (
        .clk        (engine_clk),
        .rst        (engine_rst),
        .arm_toggle (arm_toggle[3]),
        .start      (spy_start),
        .strobe     (prim_strobe),
        .counted    (1'b1),
        .position   (prim_position),
        .data       (prim_data),
        .state      (capture_state[9 +: 3]),
        .eth_clk    (eth_clk),
        .read_index (spy_read_index),
        .read_data  (capture_data[96 +: 32])
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{1'b0, orbit_count[31:20]};
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Status and read, eth side
    // ========================================================================

    reg [11:0] state_meta;
    reg [11:0] state_sync;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            state_meta <= 12'd0;
            state_sync <= 12'd0;
        end else begin
            state_meta <= capture_state;
            state_sync <= state_meta;
        end

    assign spy_state = state_sync[3*active +: 3];

    // The source choice is delayed with the read. A source changes only at
    // an arm, which the register bus never issues while a read is in flight.
    reg [1:0] read_source_1;
    reg [1:0] read_source_2;

    always @(posedge eth_clk) begin
        read_source_1 <= active;
        read_source_2 <= read_source_1;
        spy_read_data <= capture_data[32*read_source_2 +: 32];
    end

endmodule

// ============================================================================
// One capture buffer
// ============================================================================

/* verilator lint_off DECLFILENAME */

module spy_capture (
    input  wire        clk,
    input  wire        rst,
    input  wire        arm_toggle,
    input  wire [31:0] start,
    input  wire        strobe,
    input  wire        counted,
    input  wire [31:0] position,
    input  wire [31:0] data,
    output wire [2:0]  state,

    input  wire        eth_clk,
    input  wire [9:0]  read_index,
    output wire [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Arm
    // ------------------------------------------------------------------------
    // The toggle is followed without effect for the first cycles after
    // reset, so a toggle left over from before the reset does not arm.
    // SPY_START is stable from the arm until long after it is copied here.
    reg  [1:0]  toggle_sync;
    reg         toggle_seen;
    reg  [1:0]  settle;
    wire        arm = settle == 2'd3 && toggle_sync[1] != toggle_seen;

    always @(posedge clk or posedge rst)
        if (rst) begin
            toggle_sync <= 2'b00;
            toggle_seen <= 1'b0;
            settle      <= 2'd0;
        end else begin
            toggle_sync <= {toggle_sync[0], arm_toggle};
            toggle_seen <= toggle_sync[1];
            if (settle != 2'd3)
                settle <= settle + 2'd1;
        end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------
    // The frame and its position arrive registered, and the start comparison
    // is registered beside a copy of the frame, so the position adders, the
    // comparison and the buffer write sit in three cycles. A frame compared
    // in the cycle of an arm is compared with the old target and is never
    // taken. The target and the buffer address are loaded by the arm and
    // used only after it, so they need no reset.
    reg         armed;
    reg         capturing;
    reg         done;
    reg  [31:0] target;
    reg  [9:0]  address;
    reg         strobe_q;
    reg         match;
    reg  [31:0] data_q;
    wire        write = strobe_q && (capturing || (armed && match));

    // The two-bit matches are kept as LUT outputs, because the delay-driven
    // LUT mapping otherwise duplicates them and nearly doubles the compare
    (* keep *)
    wire [15:0] pair_match;

    genvar pair;
    generate
        for (pair = 0; pair < 16; pair = pair + 1) begin : g_pair
            assign pair_match[pair] = position[2*pair +: 2] == target[2*pair +: 2];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            strobe_q <= 1'b0;
        else
            strobe_q <= strobe;

    always @(posedge clk) begin
        match  <= !arm && counted && &pair_match;
        data_q <= data;
    end

    always @(posedge clk)
        if (arm) begin
            target  <= start;
            address <= 10'd0;
        end else if (write)
            address <= address + 10'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            armed     <= 1'b0;
            capturing <= 1'b0;
            done      <= 1'b0;
        end else if (arm) begin
            armed     <= 1'b1;
            capturing <= 1'b0;
            done      <= 1'b0;
        end else if (write) begin
            armed     <= 1'b0;
            capturing <= address != 10'd1023;
            done      <= address == 10'd1023;
        end

    assign state = {done, capturing, armed};

    // ------------------------------------------------------------------------
    // Buffer, read on the eth clock
    // ------------------------------------------------------------------------
    // The word leaves the block RAM's own output register two eth cycles
    // after its index, because the array output alone leaves no room in the
    // eth cycle for a route to another unit's logic. The index reaches the
    // block RAM through a register of each buffer, because the bus address
    // that it comes from also runs to the register decode and the links.
    // The bus holds the address for the whole request, and the register unit
    // takes the word seven cycles after the address changes, so the extra
    // cycle is covered.
    wire [9:0] index_q;

    copy_word #(.WIDTH(10)) index_copy (
        .clk (eth_clk),
        .d   (read_index),
        .q   (index_q)
    );

    block_ram #(
        .WIDTH      (32),
        .ADDR_BITS  (10),
        .TWO_CLOCKS (1)
    ) buffer (
        .wr_clk     (clk),
        .wr_en      (write),
        .wr_address (address),
        .wr_data    (data_q),
        .rd_clk     (eth_clk),
        .rd_address (index_q),
        .rd_data    (read_data)
    );

endmodule

/* verilator lint_on DECLFILENAME */
