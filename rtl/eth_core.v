// ============================================================================
// eth_core.v  Ethernet MAC, request bridge and MDIO without I/O cells
// ============================================================================

module eth_core (
    input  wire        eth_clk,
    input  wire        eth_rst,
    input  wire [2:0]  eth_rst_unit,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,

    input  wire [7:0]  rx_byte,
    input  wire        rx_valid,
    input  wire        rx_error,
    output wire [7:0]  tx_byte,
    output wire        tx_enable,

    output wire        bus_request,
    output wire        bus_write,
    output wire [15:0] bus_address,
    output wire [31:0] bus_wdata,
    input  wire        bus_done,
    input  wire [31:0] bus_rdata,
    input  wire [1:0]  bus_status,

    input  wire [31:0] event_data,
    input  wire        event_last,
    input  wire        event_valid,
    output wire        event_ready,
    input  wire        event_open,

    input  wire        mdio_start,
    input  wire        mdio_read,
    input  wire [4:0]  mdio_phy,
    input  wire [4:0]  mdio_register,
    input  wire [15:0] mdio_wdata,
    output wire        mdio_busy,
    output wire [15:0] mdio_rdata,
    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_drive,
    input  wire        mdio_in,

    output wire        ev_frame_taken,
    output wire        ev_frame_discarded,
    output wire        ev_request_lost,
    output wire        ev_reply_sent,
    output wire        ev_event_sent
);

    localparam [47:0] MAC_ADDRESS = 48'h02_44_54_42_58_00;

    // ========================================================================
    // Receive (eth_rx)
    // ========================================================================

    wire        fifo_write;
    wire [33:0] fifo_write_data;
    wire        fifo_write_open;
    wire        fifo_full;
    wire        taken_toggle;
    wire        discarded_toggle;
    wire        lost_toggle;

    eth_rx #(
        .MAC_ADDRESS (MAC_ADDRESS)
    ) eth_rx (
        .clk              (eth_rx_clk),
        .rst              (eth_rx_rst),
        .rx_byte          (rx_byte),
        .rx_valid         (rx_valid),
        .rx_error         (rx_error),
        .fifo_write       (fifo_write),
        .fifo_data        (fifo_write_data),
        .fifo_open        (fifo_write_open),
        .fifo_full        (fifo_full),
        .taken_toggle     (taken_toggle),
        .discarded_toggle (discarded_toggle),
        .lost_toggle      (lost_toggle)
    );

    // ========================================================================
    // eth_rx to eth FIFO
    // ========================================================================

    wire        fifo_ready;
    wire        fifo_valid;
    wire [33:0] fifo_read_data;
    wire        fifo_read_open;

    async_fifo #(
        .WIDTH            (34),
        .ADDR_BITS        (9),
        .REGISTERED_WRITE (1),
        .REGISTERED_READ  (1)
    ) request_fifo (
        .wr_clk  (eth_rx_clk),
        .wr_rst  (eth_rx_rst),
        .wr_en   (fifo_write),
        .wr_data (fifo_write_data),
        .wr_open (fifo_write_open),
        .wr_full (fifo_full),
        .rd_clk  (eth_clk),
        .rd_rst  (eth_rst_unit[0]),
        .rd_pop  (fifo_ready),
        .rd_valid(fifo_valid),
        .rd_data (fifo_read_data),
        .rd_open (fifo_read_open)
    );

    // ========================================================================
    // Frame outcome counters, eth_rx to eth
    // ========================================================================

    // Each outcome toggles a bit, at most once per frame. A reset of eth_rx
    // moves the bits without a frame, so edges are counted only while the
    // FIFO is open. The FIFO's read side closes at the latest two cycles
    // after such a move reaches the synchronizer output, so the edge is
    // taken two stages further on.
    reg [2:0] toggle_meta;
    reg [2:0] toggle_sync;
    reg [2:0] toggle_delay_1;
    reg [2:0] toggle_delay_2;
    reg [2:0] toggle_seen;
    reg [2:0] outcome_pulse;

    always @(posedge eth_clk) begin
        if (eth_rst_unit[0]) begin
            toggle_meta    <= 3'b000;
            toggle_sync    <= 3'b000;
            toggle_delay_1 <= 3'b000;
            toggle_delay_2 <= 3'b000;
            toggle_seen    <= 3'b000;
            outcome_pulse  <= 3'b000;
        end else begin
            toggle_meta    <= {lost_toggle, discarded_toggle, taken_toggle};
            toggle_sync    <= toggle_meta;
            toggle_delay_1 <= toggle_sync;
            toggle_delay_2 <= toggle_delay_1;
            toggle_seen    <= toggle_delay_2;
            outcome_pulse  <= fifo_read_open ? toggle_delay_2 ^ toggle_seen : 3'b000;
        end
    end

    assign ev_frame_taken     = outcome_pulse[0];
    assign ev_frame_discarded = outcome_pulse[1];
    assign ev_request_lost    = outcome_pulse[2];

    // ========================================================================
    // Request execution and transmit (eth)
    // ========================================================================

    wire        reply_ready;
    wire [47:0] reply_destination;
    wire [15:0] reply_sequence;
    wire [6:0]  reply_length;
    wire [6:0]  reply_read_address;
    wire [31:0] reply_read_data;
    wire        reply_sent;
    wire [47:0] event_destination;

    eth_bridge eth_bridge (
        .clk                (eth_clk),
        .rst                (eth_rst_unit[1]),
        .fifo_valid         (fifo_valid),
        .fifo_data          (fifo_read_data),
        .fifo_open          (fifo_read_open),
        .fifo_ready         (fifo_ready),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_status         (bus_status),
        .reply_ready        (reply_ready),
        .reply_destination  (reply_destination),
        .reply_sequence     (reply_sequence),
        .reply_length       (reply_length),
        .reply_read_address (reply_read_address),
        .reply_read_data    (reply_read_data),
        .reply_sent         (reply_sent),
        .event_destination  (event_destination)
    );

    eth_tx #(
        .MAC_ADDRESS (MAC_ADDRESS)
    ) eth_tx (
        .clk                (eth_clk),
        .rst                (eth_rst_unit[2]),
        .reply_ready        (reply_ready),
        .reply_destination  (reply_destination),
        .reply_sequence     (reply_sequence),
        .reply_length       (reply_length),
        .reply_read_address (reply_read_address),
        .reply_read_data    (reply_read_data),
        .reply_sent         (reply_sent),
        .event_destination  (event_destination),
        .event_data         (event_data),
        .event_last         (event_last),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_open         (event_open),
        .event_sent         (ev_event_sent),
        .tx_byte            (tx_byte),
        .tx_enable          (tx_enable)
    );

    assign ev_reply_sent = reply_sent;

    // ========================================================================
    // Management interface
    // ========================================================================

    mdio mdio (
        .clk        (eth_clk),
        .rst        (eth_rst),
        .start      (mdio_start),
        .read       (mdio_read),
        .phy        (mdio_phy),
        .register   (mdio_register),
        .wdata      (mdio_wdata),
        .busy       (mdio_busy),
        .rdata      (mdio_rdata),
        .mdc        (mdc),
        .mdio_out   (mdio_out),
        .mdio_drive (mdio_drive),
        .mdio_in    (mdio_in)
    );

endmodule
