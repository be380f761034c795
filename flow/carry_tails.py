#!/usr/bin/env python3
# ============================================================================
# carry_tails.py  Unconnect carry outputs that drive nothing
# ============================================================================
"""Rewrite a Yosys JSON netlist so that a CCU2C carry output with no load is
left unconnected.

nextpnr-ecp5 ends every carry chain whose last COUT has a net with a feed-out
cell, even when the net has no load, which costs two LUT cells per chain.
Yosys always leaves such a net. A COUT bit that no cell input and no module
port uses is replaced by "x", so nextpnr sees no net there. The logic is
unchanged, because the bit has no load. Prints the count per module and fails
on a netlist without modules.
"""

import argparse
import json
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules")
    if not modules:
        sys.exit("carry_tails: the netlist has no modules")

    total = 0
    for name, module in modules.items():
        loads = Counter()
        for port in module.get("ports", {}).values():
            for bit in port.get("bits", []):
                loads[bit] += 1
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                if directions.get(port) != "output":
                    for bit in bits:
                        loads[bit] += 1

        cut = 0
        for cell in module.get("cells", {}).values():
            if cell.get("type") != "CCU2C":
                continue
            connections = cell.get("connections", {})
            bits = connections.get("COUT", [])
            if len(bits) != 1:
                sys.exit(f"carry_tails: a CCU2C in {name} has {len(bits)} COUT bits")
            bit = bits[0]
            if isinstance(bit, int) and loads[bit] == 0:
                connections["COUT"] = ["x"]
                cut += 1
        if cut:
            print(f"{name}: {cut} carry outputs without load unconnected")
        total += cut

    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"{total} carry outputs unconnected in all")


if __name__ == "__main__":
    main()
