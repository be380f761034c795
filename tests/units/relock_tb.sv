// ============================================================================
// relock_tb.sv  Link receiver with its clock cells and monitor
// ============================================================================

module relock_tb (
    input  wire        link_clk,
    input  wire [3:0]  link_data,
    input  wire        engine_clk,
    input  wire        start_clk,
    input  wire        bunch_lock,
    input  wire        rx_reset,

    output wire        rx_clk,
    output wire        rx_rst,
    output wire        link_run,
    output wire [3:0]  lane_locked,
    output wire        frame_strobe,
    output wire [31:0] frame,
    output reg  [1:0]  frame_state,
    output wire [27:0] lane_tap,

    // lane training, registered on rx_clk so that the driver sees the
    // values of the cycle before each edge
    output wire        probes,
    output reg  [3:0]  dwell_tick,
    output reg  [3:0]  dwell_found,
    output reg  [31:0] dwell_frames,
    output reg  [31:0] dwell_headers,
    output reg  [31:0] dwell_survivors
);

    // ------------------------------------------------------------------------
    // Receive clocks, as for link 0 of the top level
    // ------------------------------------------------------------------------
    wire [2:0] rx_stop;
    wire [2:0] rx_divider_reset;
    wire [2:0] rx_rst_all;
    wire       rx_eclk;

    ECLKSYNCB rx_sync (
        .ECLKI (link_clk),
        .STOP  (rx_stop[0]),
        .ECLKO (rx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) rx_divider (
        .CLKI    (rx_eclk),
        .RST     (rx_divider_reset[0]),
        .ALIGNWD (1'b0),
        .CDIVX   (rx_clk)
    );

    // ------------------------------------------------------------------------
    // Reset block with its clock monitor
    // ------------------------------------------------------------------------
    wire engine_rst;

    resets resets (
        .start_clk        (start_clk),
        .engine_clk       (engine_clk),
        .rx_clk           ({2'b00, rx_clk}),
        .eth_clk          (1'b0),
        .eth_rx_clk       (1'b0),
        .bunch_lock       (bunch_lock),
        .eth_rx_lock      (1'b1),
        .soft_reset       ({4'b0000, rx_reset, 1'b0}),
        .tx_stop          (),
        .tx_divider_reset (),
        .rx_stop          (rx_stop),
        .rx_divider_reset (rx_divider_reset),
        .tx_rst           (),
        .engine_rst       (engine_rst),
        .engine_rst_set   (),
        .engine_rst_next  (),
        .rx_rst           (rx_rst_all),
        .eth_rst          (),
        .eth_rst_set      (),
        .eth_rst_next     (),
        .eth_rx_rst       (),
        .rx_clock_ok      ()
    );

    assign rx_rst = rx_rst_all[0];

    // ------------------------------------------------------------------------
    // Receiver
    // ------------------------------------------------------------------------
    link_rx #(
        .LINK (0)
    ) receiver (
        .rx_eclk         (rx_eclk),
        .rx_sclk         (rx_clk),
        .rx_rst          (rx_rst),
        .rx_data         (link_data),
        .rx_frame_strobe (frame_strobe),
        .rx_frame        (frame),
        .rx_frame_bad    (),
        .rx_hit_valid    (),
        .rx_hit          (),
        .rx_overflow     (),
        .rx_lane_locked  (lane_locked),
        .rx_lane_tap     (lane_tap),
        .rx_link_run     (link_run),
        .clk             (engine_clk),
        .rst             (engine_rst),
        .sync_ok         (1'b0),
        .cross_phase     (1'b0),
        .cross_count     (16'd0),
        .orbit_crossing  (12'd0),
        .wire_enable     (64'd0),
        .frame_ok        (),
        .frame_missing   (),
        .hit_valid       (),
        .hit             (),
        .hit_enabled     (),
        .hit_cross       (),
        .late_pulse      (),
        .stale_pulse     (),
        .bad_pulse       (),
        .missing_pulse   (),
        .relock_pulse    (),
        .link_up         ()
    );

    // ------------------------------------------------------------------------
    // Probes
    // ------------------------------------------------------------------------
    // The probes read signals inside link_rx and link_lane. The build leaves
    // them out when those names are gone, and the driver then reports only
    // what the ports show.
`ifdef RELOCK_PROBES
    assign probes = 1'b1;

    // rx_frame is loaded in the decode cycle, so the state of that cycle is
    // registered beside it
    always @(posedge rx_clk)
        if (receiver.decode_now)
            frame_state <= receiver.link_state;

    always @(posedge rx_clk) begin
        dwell_tick[0]          <= receiver.lane[0].data_lane.dwell_tick;
        dwell_tick[1]          <= receiver.lane[1].data_lane.dwell_tick;
        dwell_tick[2]          <= receiver.lane[2].data_lane.dwell_tick;
        dwell_tick[3]          <= receiver.lane[3].data_lane.dwell_tick;
        dwell_found[0]         <= receiver.lane[0].data_lane.dwell_found;
        dwell_found[1]         <= receiver.lane[1].data_lane.dwell_found;
        dwell_found[2]         <= receiver.lane[2].data_lane.dwell_found;
        dwell_found[3]         <= receiver.lane[3].data_lane.dwell_found;
        dwell_frames[7:0]      <= receiver.lane[0].data_lane.frames;
        dwell_frames[15:8]     <= receiver.lane[1].data_lane.frames;
        dwell_frames[23:16]    <= receiver.lane[2].data_lane.frames;
        dwell_frames[31:24]    <= receiver.lane[3].data_lane.frames;
        dwell_headers[7:0]     <= receiver.lane[0].data_lane.header_ok;
        dwell_headers[15:8]    <= receiver.lane[1].data_lane.header_ok;
        dwell_headers[23:16]   <= receiver.lane[2].data_lane.header_ok;
        dwell_headers[31:24]   <= receiver.lane[3].data_lane.header_ok;
        dwell_survivors[7:0]   <= receiver.lane[0].data_lane.surviving;
        dwell_survivors[15:8]  <= receiver.lane[1].data_lane.surviving;
        dwell_survivors[23:16] <= receiver.lane[2].data_lane.surviving;
        dwell_survivors[31:24] <= receiver.lane[3].data_lane.surviving;
    end
`else
    assign probes = 1'b0;

    always @* begin
        frame_state     = 2'd0;
        dwell_tick      = 4'd0;
        dwell_found     = 4'd0;
        dwell_frames    = 32'd0;
        dwell_headers   = 32'd0;
        dwell_survivors = 32'd0;
    end
`endif

endmodule
