#!/usr/bin/env python3
# ============================================================================
# clock_table.py  Clock targets from the Clock and Reset Plan
# ============================================================================
"""Read the clock table of the Clock and Reset Plan, section 1.

The targets of the pin check and of the timing sign-off come from this table,
never from the LPF that they judge. Run alone, it prints the targets.
"""

import re
import sys

CLOCK_DOC = "doc/clocks.rst"
LINKS = 3

# Clock pins constrained as ports in the LPF, and the clock each one carries
PORT_CLOCKS = {
    "bunch_clk": "bunch_clk",
    "eth_ref_clk": "eth_clk",
    "eth_rxc": "eth_rx_clk",
}
PORT_CLOCKS.update({f"link{k}_clk": f"rx_eclk[{k}]" for k in range(LINKS)})


def clock_targets(path=CLOCK_DOC):
    """Frequency in MHz of every clock of the table, [k] expanded per link"""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = None
    for number, line in enumerate(lines):
        if re.match(r"^Clock\s+Frequency\s+Source\s+Used by\s*$", line):
            header = number
            break
    if header is None or header == 0 or not lines[header - 1].startswith("="):
        raise ValueError(f"{path}: no clock table with the columns Clock, Frequency, Source, Used by")
    rule = lines[header - 1]
    width = len(rule.split()[0])
    targets = {}
    for line in lines[header + 2:]:
        if line.startswith("="):
            break
        name = line[:width].strip()
        if not name:
            continue
        match = re.match(r"^\s*([0-9.]+)\s*MHz\b", line[width:])
        if match is None:
            raise ValueError(f"{path}: clock {name} has no frequency in MHz: {line.strip()}")
        mhz = float(match.group(1))
        names = [name.replace("[k]", f"[{k}]") for k in range(LINKS)] if "[k]" in name else [name]
        for item in names:
            if item in targets:
                raise ValueError(f"{path}: clock {item} is listed twice")
            targets[item] = mhz
    if not targets:
        raise ValueError(f"{path}: the clock table has no rows")
    return targets


def target_of(name, targets):
    """Target of a constrained net or port, None when the table has no such clock"""
    return targets.get(name, targets.get(PORT_CLOCKS.get(name)))


if __name__ == "__main__":
    try:
        for clock, mhz in clock_targets(sys.argv[1] if len(sys.argv) > 1 else CLOCK_DOC).items():
            print(f"{clock:<14}{mhz:>8.2f} MHz")
    except (OSError, ValueError) as error:
        sys.exit(f"clock_table: {error}")
