# ============================================================================
# dtbx.lpf  Pins, I/O standards and clock constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# ----------------------------------------------------------------------------
# Bunch clock and timing stream (bank 2)
# ----------------------------------------------------------------------------

# URC PLL input pair
LOCATE COMP "bunch_clk" SITE "C25";
IOBUF  PORT "bunch_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "bunch_clk" 40 MHZ;

LOCATE COMP "ttc" SITE "D23";
IOBUF  PORT "ttc" IO_TYPE=LVDS DIFFRESISTOR=100;

# Bunch PLL outputs
FREQUENCY NET "start_clk"  40 MHZ;
FREQUENCY NET "tx_eclk"    160 MHZ;
FREQUENCY NET "engine_clk" 80 MHZ;

# ----------------------------------------------------------------------------
# Link 0 (bank 7)
# ----------------------------------------------------------------------------

LOCATE COMP "link0_clk"     SITE "K4";
LOCATE COMP "link0_data[0]" SITE "F2";
LOCATE COMP "link0_data[1]" SITE "F5";
LOCATE COMP "link0_data[2]" SITE "J6";
LOCATE COMP "link0_data[3]" SITE "K5";
IOBUF  PORT "link0_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link0_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link0_clk"  160 MHZ;
FREQUENCY NET  "rx_eclk[0]" 160 MHZ;
FREQUENCY NET  "rx_clk[0]"  80 MHZ;

# ----------------------------------------------------------------------------
# Link 1 (bank 6)
# ----------------------------------------------------------------------------

LOCATE COMP "link1_clk"     SITE "H3";
LOCATE COMP "link1_data[0]" SITE "K2";
LOCATE COMP "link1_data[1]" SITE "L2";
LOCATE COMP "link1_data[2]" SITE "P4";
LOCATE COMP "link1_data[3]" SITE "R4";
IOBUF  PORT "link1_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link1_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link1_clk"  160 MHZ;
FREQUENCY NET  "rx_eclk[1]" 160 MHZ;
FREQUENCY NET  "rx_clk[1]"  80 MHZ;

# ----------------------------------------------------------------------------
# Link 2 (bank 3)
# ----------------------------------------------------------------------------

LOCATE COMP "link2_clk"     SITE "H24";
LOCATE COMP "link2_data[0]" SITE "K25";
LOCATE COMP "link2_data[1]" SITE "L25";
LOCATE COMP "link2_data[2]" SITE "P23";
LOCATE COMP "link2_data[3]" SITE "R23";
IOBUF  PORT "link2_clk"     IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF  PORT "link2_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "link2_clk"  160 MHZ;
FREQUENCY NET  "rx_eclk[2]" 160 MHZ;
FREQUENCY NET  "rx_clk[2]"  80 MHZ;

# ----------------------------------------------------------------------------
# Primitive link (bank 3, true LVDS outputs on A/B pairs)
# ----------------------------------------------------------------------------

# Bank 3 holds this edge clock and link 2's, so that nextpnr gives them
# different ECLK indices and CLKDIVF cells.
LOCATE COMP "prim_data[0]" SITE "V23";
LOCATE COMP "prim_data[1]" SITE "W23";
LOCATE COMP "prim_clk"     SITE "T24";
LOCATE COMP "prim_data[2]" SITE "P25";
LOCATE COMP "prim_data[3]" SITE "V26";
IOBUF  PORT "prim_data[0]" IO_TYPE=LVDS;
IOBUF  PORT "prim_data[1]" IO_TYPE=LVDS;
IOBUF  PORT "prim_clk"     IO_TYPE=LVDS;
IOBUF  PORT "prim_data[2]" IO_TYPE=LVDS;
IOBUF  PORT "prim_data[3]" IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# RGMII receive clock (bank 3, LRC PLL input)
# ----------------------------------------------------------------------------

LOCATE COMP "eth_rxc" SITE "W25";
IOBUF  PORT "eth_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_rxc"    125 MHZ;
FREQUENCY NET  "eth_rx_clk" 125 MHZ;

# ----------------------------------------------------------------------------
# RGMII, PHY reference and management (bank 4)
# ----------------------------------------------------------------------------

LOCATE COMP "eth_txc"     SITE "AA22";
LOCATE COMP "eth_tx_ctl"  SITE "AA23";
LOCATE COMP "eth_txd[0]"  SITE "AB24";
LOCATE COMP "eth_txd[1]"  SITE "AA24";
LOCATE COMP "eth_txd[2]"  SITE "AB25";
LOCATE COMP "eth_txd[3]"  SITE "AA25";
LOCATE COMP "eth_ref_clk" SITE "AE25";
LOCATE COMP "eth_mdc"     SITE "AD25";
LOCATE COMP "eth_mdio"    SITE "AE26";
LOCATE COMP "eth_rx_ctl"  SITE "AF25";
LOCATE COMP "eth_rxd[0]"  SITE "AD26";
LOCATE COMP "eth_rxd[1]"  SITE "AC26";
LOCATE COMP "eth_rxd[2]"  SITE "AB26";
LOCATE COMP "eth_rxd[3]"  SITE "AA26";
IOBUF  PORT "eth_txc"     IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_tx_ctl"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[0]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[1]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[2]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_txd[3]"  IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF  PORT "eth_ref_clk" IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_mdc"     IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_mdio"    IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF  PORT "eth_rx_ctl"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[0]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[1]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[2]"  IO_TYPE=LVCMOS25;
IOBUF  PORT "eth_rxd[3]"  IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_ref_clk" 125 MHZ;
FREQUENCY NET  "eth_clk"     125 MHZ;
