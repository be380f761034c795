// ============================================================================
// rgmii_io.v  RGMII DDR input and output cells
// ============================================================================

module rgmii_io (
    input  wire       eth_clk,
    input  wire       eth_rst,
    input  wire       eth_rx_clk,
    input  wire       eth_rx_rst,

    input  wire       eth_rx_ctl,
    input  wire [3:0] eth_rxd,
    output wire       eth_txc,
    output wire       eth_tx_ctl,
    output wire [3:0] eth_txd,

    output wire [7:0] rx_byte,
    output wire       rx_valid,
    output wire       rx_error,

    input  wire [7:0] tx_byte,
    input  wire       tx_enable
);

    // ========================================================================
    // Receive cells (eth_rx)
    // ========================================================================

    // RXD[3:0] and RX_DV on the rising edge, RXD[7:4] and RX_DV xor RX_ER on
    // the falling edge
    wire [4:0] rx_pins = {eth_rxd, eth_rx_ctl};
    wire [4:0] rx_rise;
    wire [4:0] rx_fall;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_rx
            IDDRX1F rx_ddr (
                .D    (rx_pins[bit_index]),
                .SCLK (eth_rx_clk),
                .RST  (eth_rx_rst),
                .Q0   (rx_rise[bit_index]),
                .Q1   (rx_fall[bit_index])
            );
        end
    endgenerate

    assign rx_byte  = {rx_fall[4:1], rx_rise[4:1]};
    assign rx_valid = rx_rise[0];
    assign rx_error = rx_rise[0] ^ rx_fall[0];

    // ========================================================================
    // Transmit cells (eth)
    // ========================================================================

    // TX_ER is never used, so TX_CTL carries TX_EN on both edges
    wire [4:0] tx_first  = {tx_byte[3:0], tx_enable};
    wire [4:0] tx_second = {tx_byte[7:4], tx_enable};
    wire [4:0] tx_pins;

    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_tx
            ODDRX1F tx_ddr (
                .SCLK (eth_clk),
                .RST  (eth_rst),
                .D0   (tx_first[bit_index]),
                .D1   (tx_second[bit_index]),
                .Q    (tx_pins[bit_index])
            );
        end
    endgenerate

    assign eth_tx_ctl = tx_pins[0];
    assign eth_txd    = tx_pins[4:1];

    // Forwarded edge-aligned, the PHY adds the transmit clock delay
    ODDRX1F txc_ddr (
        .SCLK (eth_clk),
        .RST  (eth_rst),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_txc)
    );

endmodule
