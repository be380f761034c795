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
    // the source armed last.
    reg [3:0] arm_toggle;
    reg [1:0] active;

    always @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            arm_toggle <= 4'd0;
            active     <= 2'd0;
        end else if (spy_arm) begin
            arm_toggle[spy_source] <= !arm_toggle[spy_source];
            active                 <= spy_source;
        end

    // ========================================================================
    // Link sources, rx domains
    // ========================================================================

    // The link's count starts at the good orbit frame that starts the link,
    // which is orbit 0, crossing 0, and then follows every frame.
    wire [11:0]  capture_state;
    wire [127:0] capture_data;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_link
            reg         run_before;
            reg         counting;
            reg  [19:0] orbit;
            reg  [11:0] crossing;
            wire [31:0] lanes = frame[32*k +: 32];
            wire        start = frame_strobe[k] && !frame_bad[k] && lanes[23] && !run_before;
            wire [19:0] orbit_now    = start ? 20'd0
                                     : crossing == ORBIT_LAST ? orbit + 20'd1 : orbit;
            wire [11:0] crossing_now = start || crossing == ORBIT_LAST ? 12'd0
                                     : crossing + 12'd1;

            always @(posedge rx_clk[k] or posedge rx_rst[k])
                if (rx_rst[k]) begin
                    run_before <= 1'b0;
                    counting   <= 1'b0;
                    orbit      <= 20'd0;
                    crossing   <= ORBIT_LAST;
                end else if (frame_strobe[k]) begin
                    run_before <= link_run[k];
                    counting   <= counting || start;
                    orbit      <= orbit_now;
                    crossing   <= crossing_now;
                end

            // Lane 3 in bits 31:24
            spy_capture capture (
                .clk        (rx_clk[k]),
                .rst        (rx_rst[k]),
                .arm_toggle (arm_toggle[k]),
                .start      (spy_start),
                .strobe     (frame_strobe[k]),
                .counting   (counting || start),
                .orbit      (orbit_now),
                .crossing   (crossing_now),
                .data       ({lanes[7:0], lanes[15:8], lanes[23:16], lanes[31:24]}),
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
    // crossing, so that crossing and its orbit identify the frame.
    wire        last         = orbit_crossing == ORBIT_LAST;
    wire [11:0] out_crossing = last ? 12'd0 : orbit_crossing + 12'd1;
    wire [19:0] out_orbit    = last ? orbit_count[19:0] + 20'd1 : orbit_count[19:0];
    wire        out_valid    = prim_word[23:22] != 2'd0;
    wire        out_orbit_flag = out_crossing == 12'd0;

    spy_capture prim_capture (
        .clk        (engine_clk),
        .rst        (engine_rst),
        .arm_toggle (arm_toggle[3]),
        .start      (spy_start),
        .strobe     (prim_word_valid),
        .counting   (1'b1),
        .orbit      (out_orbit),
        .crossing   (out_crossing),
        .data       ({out_valid, out_orbit_flag, 6'd0, prim_word}),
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

    // The buffer word is registered once more, because the block RAM's
    // output delay and the source choice do not fit one eth cycle
    always @(posedge eth_clk)
        spy_read_data <= capture_data[32*active +: 32];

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
    input  wire        counting,
    input  wire [19:0] orbit,
    input  wire [11:0] crossing,
    input  wire [31:0] data,
    output wire [2:0]  state,

    input  wire        eth_clk,
    input  wire [9:0]  read_index,
    output reg  [31:0] read_data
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
    // The frame and its position are registered first, so the position
    // adders and the start comparison sit in different cycles.
    reg         frame_strobe;
    reg         frame_counted;
    reg  [31:0] frame_position;
    reg  [31:0] frame_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame_strobe   <= 1'b0;
            frame_counted  <= 1'b0;
            frame_position <= 32'd0;
            frame_data     <= 32'd0;
        end else begin
            frame_strobe   <= strobe;
            frame_counted  <= counting;
            frame_position <= {orbit, crossing};
            frame_data     <= data;
        end

    reg         armed;
    reg         capturing;
    reg         done;
    reg  [31:0] target;
    reg  [9:0]  address;
    reg  [31:0] buffer [0:1023];
    wire        match = frame_counted && frame_position == target;
    wire        write = frame_strobe && (capturing || (armed && match));

    always @(posedge clk)
        if (write)
            buffer[address] <= frame_data;

    always @(posedge clk or posedge rst)
        if (rst) begin
            armed     <= 1'b0;
            capturing <= 1'b0;
            done      <= 1'b0;
            target    <= 32'd0;
            address   <= 10'd0;
        end else if (arm) begin
            armed     <= 1'b1;
            capturing <= 1'b0;
            done      <= 1'b0;
            target    <= start;
            address   <= 10'd0;
        end else if (write) begin
            armed     <= 1'b0;
            capturing <= address != 10'd1023;
            done      <= address == 10'd1023;
            address   <= address + 10'd1;
        end

    assign state = {done, capturing, armed};

    // ------------------------------------------------------------------------
    // Read port, eth clock
    // ------------------------------------------------------------------------
    always @(posedge eth_clk)
        read_data <= buffer[read_index];

endmodule

/* verilator lint_on DECLFILENAME */
