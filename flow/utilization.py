#!/usr/bin/env python3
# ============================================================================
# utilization.py  Cell counts per instance of a synthesized netlist
# ============================================================================
"""Count LUTs, LUT RAMs, flip-flops and block RAMs per instance.

The netlist keeps its hierarchy (synth_ecp5 -noflatten), so every module is
counted once from its own cells and charged to each of its instances. A LUT
is a LUT4 or half of a CCU2C carry cell, and a LUT RAM is a 16 x 4
TRELLIS_DPR16X4.
"""

import argparse
import collections
import json
import re
import sys

COLUMNS = ("LUT", "LUTRAM", "FF", "RAM", "IO")
IGNORED = {"$scopeinfo", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "EHXPLLL", "DCCA"}


def classify(cell_type):
    if cell_type == "LUT4":
        return {"LUT": 1}
    if cell_type == "CCU2C":
        return {"LUT": 2}
    if cell_type == "TRELLIS_DPR16X4":
        return {"LUTRAM": 1}
    if cell_type == "TRELLIS_FF":
        return {"FF": 1}
    if cell_type in ("DP16KD", "PDPW16KD"):
        return {"RAM": 1}
    if cell_type in ("IDDRX1F", "ODDRX1F", "IDDRX2F", "ODDRX2F", "DELAYF", "TRELLIS_IO"):
        return {"IO": 1}
    return None


def short(module):
    if module.startswith("$paramod"):
        parts = module.split("\\")
        return parts[1] if len(parts) > 1 else module
    return module


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dtbx_top")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"utilization: no module {args.top} in {args.netlist}")

    def hierarchical(kind):
        module = modules.get(kind)
        if module is None or classify(kind) is not None or kind in IGNORED:
            return False
        return not int(module.get("attributes", {}).get("blackbox", "0") or 0)

    # Modules reached from the top level
    reached = set()
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in reached:
            continue
        reached.add(name)
        for cell in modules[name].get("cells", {}).values():
            if hierarchical(cell["type"]):
                pending.append(cell["type"])

    # Local counts and children of every module
    local = {}
    children = {}
    unknown = collections.Counter()
    for name, module in modules.items():
        if name not in reached:
            continue
        counter = collections.Counter()
        kids = []
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            if hierarchical(kind):
                kids.append((cell_name, kind))
                continue
            counts = classify(kind)
            if counts is None:
                if kind not in IGNORED:
                    unknown[kind] += 1
                continue
            counter.update(counts)
        local[name] = counter
        children[name] = sorted(kids, key=lambda item: natural(item[0]))
    if unknown:
        sys.exit(f"utilization: unmapped cells in the netlist: {dict(unknown)}")

    totals = {}

    def total(name):
        if name not in totals:
            counter = collections.Counter(local[name])
            for _, kind in children[name]:
                counter.update(total(kind))
            totals[name] = counter
        return totals[name]

    # Instance tree with totals including sub-instances
    header = f"{'Instance':<40}{'Module':<16}" + "".join(f"{column:>8}" for column in COLUMNS)
    lines = [f"Cell counts of {args.top} per instance, sub-instances included "
             "(synthesis, before placement)", "", header, "-" * len(header)]
    per_module = collections.Counter()

    def walk(path, name, depth):
        per_module[short(name)] += 1
        row = total(name)
        lines.append(f"{'  ' * depth + path:<40}{short(name):<16}"
                     + "".join(f"{row[column]:>8}" for column in COLUMNS))
        if depth < 2:
            for child, kind in children[name]:
                walk(child, kind, depth + 1)

    walk("(top)", args.top, 0)

    lines += ["", "Totals per module (one instance, sub-instances included)", ""]
    lines.append(f"{'Module':<32}{'Count':>6}" + "".join(f"{column:>8}" for column in COLUMNS))
    seen = {}
    for name in sorted(reached):
        seen.setdefault(short(name), name)
    for module in sorted(seen, key=natural):
        row = total(seen[module])
        lines.append(f"{module:<32}{per_module.get(module, 0):>6}"
                     + "".join(f"{row[column]:>8}" for column in COLUMNS))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    top = total(args.top)
    print("total " + "  ".join(f"{column} {top[column]}" for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
