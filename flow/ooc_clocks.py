# ============================================================================
# ooc_clocks.py  nextpnr pre-pack clock constraints for out-of-context runs
# ============================================================================

import os

# Fabric clocks at the target, edge clocks at twice it, the eth clocks at
# the same margin over 125 MHz
target = float(os.environ.get("OOC_MHZ", "106.7"))
clocks = {"clk": target, "rx_sclk": target, "rx_eclk": 2 * target, "tx_eclk": 2 * target,
          "engine_clk": target, "rx_clk[0]": target, "rx_clk[1]": target, "rx_clk[2]": target,
          "eth_clk": target * 125 / 80, "eth_rx_clk": target * 125 / 80}

# The net map iterates only in a plain loop
names = set()
for item in ctx.nets:
    names.add(item.first)

for name, mhz in clocks.items():
    if name in names:
        ctx.addClock(name, mhz)
