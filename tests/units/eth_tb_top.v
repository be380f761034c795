// ============================================================================
// eth_tb_top.v  eth_mac with the MDIO line and its pull-up
// ============================================================================

module eth_tb_top (
    input  wire        eth_clk,
    input  wire        eth_rst,
    input  wire        eth_rx_clk,
    input  wire        eth_rx_rst,

    input  wire        eth_rx_ctl,
    input  wire [3:0]  eth_rxd,
    output wire        eth_txc,
    output wire        eth_tx_ctl,
    output wire [3:0]  eth_txd,
    output wire        eth_mdc,
    output wire        mdio_line,
    input  wire        phy_drive,
    input  wire        phy_out,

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

    output wire        ev_frame_taken,
    output wire        ev_frame_discarded,
    output wire        ev_request_lost,
    output wire        ev_reply_sent,
    output wire        ev_event_sent
);

    // PHY side of the management line
    wire eth_mdio;

    assign eth_mdio  = phy_drive ? phy_out : 1'bz;
    assign mdio_line = eth_mdio;
    pullup (eth_mdio);

    eth_mac dut (
        .eth_clk            (eth_clk),
        .eth_rst            (eth_rst),
        .eth_rst_unit       ({3{eth_rst}}),
        .eth_rx_clk         (eth_rx_clk),
        .eth_rx_rst         (eth_rx_rst),
        .eth_rx_ctl         (eth_rx_ctl),
        .eth_rxd            (eth_rxd),
        .eth_txc            (eth_txc),
        .eth_tx_ctl         (eth_tx_ctl),
        .eth_txd            (eth_txd),
        .eth_mdc            (eth_mdc),
        .eth_mdio           (eth_mdio),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_done           (bus_done),
        .bus_rdata          (bus_rdata),
        .bus_status         (bus_status),
        .event_data         (event_data),
        .event_last         (event_last),
        .event_valid        (event_valid),
        .event_ready        (event_ready),
        .event_open         (event_open),
        .mdio_start         (mdio_start),
        .mdio_read          (mdio_read),
        .mdio_phy           (mdio_phy),
        .mdio_register      (mdio_register),
        .mdio_wdata         (mdio_wdata),
        .mdio_busy          (mdio_busy),
        .mdio_rdata         (mdio_rdata),
        .ev_frame_taken     (ev_frame_taken),
        .ev_frame_discarded (ev_frame_discarded),
        .ev_request_lost    (ev_request_lost),
        .ev_reply_sent      (ev_reply_sent),
        .ev_event_sent      (ev_event_sent)
    );

endmodule
