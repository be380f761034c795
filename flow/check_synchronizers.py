#!/usr/bin/env python3
# ============================================================================
# check_synchronizers.py  First synchronizer stages fed from flip-flops
# ============================================================================
"""Read a design with Yosys and check the first stage of every synchronizer.

A first stage is a flip-flop bit whose D input depends on a flip-flop of
another clock and whose output feeds, without logic, the D input of a
flip-flop on its own clock. Its D input must come straight from a flip-flop
of the source domain, because logic between the two can glitch and the glitch
can be captured. Hard cells (PLL lock, I/O registers) and input pins count as
registered sources. Every offending bit is listed with the flip-flops behind
it, and the exit status is 1 when there is one.

With --expect BIT,... the check passes only when the offending bits are
exactly those listed, which is how it is seen to fail on a planted input.
"""

import argparse
import collections
import glob
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FLOPS = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
         "$aldff", "$aldffe"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}


def run_yosys(sources, top, json_path, log_path):
    reads = "\n".join(f"read_verilog -D SYNTHESIS -I rtl -I rtl/gen {source}" for source in sources)
    script = f"""read_verilog -lib +/ecp5/cells_bb.v
read_verilog -lib +/ecp5/cells_sim.v
{reads}
hierarchy -check -top {top}
proc
setattr -mod -unset keep_hierarchy *
flatten
opt_clean
opt_dff
opt_clean
hierarchy -top {top}
select -module {top}
write_json -selected {json_path}
"""
    script_path = json_path + ".ys"
    with open(script_path, "w") as file:
        file.write(script)
    result = subprocess.run(["yosys", "-q", "-l", log_path, script_path], cwd=ROOT,
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(json_path):
        with open(log_path, errors="replace") as file:
            tail = file.read().splitlines()[-20:]
        sys.exit("check_synchronizers: Yosys failed, see " + log_path + "\n" + "\n".join(tail))


def analyse(netlist, top):
    module = netlist["modules"].get(top)
    if module is None:
        sys.exit(f"check_synchronizers: no module {top} in the netlist")

    # readable names of every bit, visible and short names first
    aliases = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                aliases[bit].append((bool(net.get("hide_name")), label.count("."), len(label), label))
    names = {}
    for bit in aliases:
        aliases[bit] = [entry[-1] for entry in sorted(aliases[bit])]
        names[bit] = aliases[bit][0]

    drivers = {}
    flops = []
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            continue
        directions = cell.get("port_directions", {})
        if cell["type"] not in FLOPS and not directions and cell["type"] not in MEMORIES:
            sys.exit(f"check_synchronizers: cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (cell["type"] in FLOPS and port == "Q"):
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = (name, port, index)
        if cell["type"] in FLOPS:
            flops.append(name)

    cells = module["cells"]
    clock_of = {}
    flop_of_q = {}
    for name in flops:
        connections = cells[name]["connections"]
        clock = connections["CLK"][0]
        for index, bit in enumerate(connections["Q"]):
            if isinstance(bit, int):
                flop_of_q[bit] = (name, index)
                clock_of[bit] = clock

    def clock_name(bit):
        return names.get(bit, str(bit))

    cone_cache = {}

    def cone(bit):
        """Flip-flop outputs behind a bit, through logic only"""
        if bit in cone_cache:
            return cone_cache[bit]
        found = set()
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in flop_of_q:
                found.add(current)
                continue
            driver = drivers.get(current)
            if driver is None:
                continue
            cell = cells[driver[0]]
            if cell["type"] in MEMORIES or not cell["type"].startswith("$"):
                continue
            directions = cell["port_directions"]
            for port, bits in cell["connections"].items():
                if directions.get(port) != "input":
                    continue
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        stack.append(source)
        cone_cache[bit] = found
        return found

    # D inputs on each clock, by the bit that feeds them
    fed_on_clock = collections.defaultdict(set)
    for name in flops:
        connections = cells[name]["connections"]
        for bit in connections["D"]:
            if isinstance(bit, int):
                fed_on_clock[bit].add(connections["CLK"][0])

    stages = 0
    offending = []
    for name in flops:
        connections = cells[name]["connections"]
        clock = connections["CLK"][0]
        for index, (d_bit, q_bit) in enumerate(zip(connections["D"], connections["Q"])):
            if not isinstance(d_bit, int) or not isinstance(q_bit, int):
                continue
            if clock not in fed_on_clock.get(q_bit, ()):
                continue
            sources = cone(d_bit)
            foreign = sorted(source for source in sources if clock_of[source] != clock)
            if not foreign:
                continue
            stages += 1
            if d_bit in flop_of_q:
                continue
            offending.append((names.get(q_bit, f"{name}[{index}]"), clock_name(clock),
                              [label for label in aliases.get(d_bit, []) if not label.startswith("$")][:3],
                              [(names.get(source, str(source)), clock_name(clock_of[source])) for source in foreign]))
    return stages, offending


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sources", nargs="*", help="Verilog files, default rtl/*.v")
    parser.add_argument("--top", default="dtbx_top")
    parser.add_argument("--build", default=os.path.join(os.environ.get("BUILD", os.path.join(ROOT, "build")),
                                                        "synchronizers"))
    parser.add_argument("--json", help="netlist written by an earlier run, read instead of running Yosys")
    parser.add_argument("--expect", help="flip-flop bits, comma separated, that must be exactly the offenders")
    args = parser.parse_args()

    sources = args.sources or sorted(glob.glob(os.path.join("rtl", "*.v")))
    if not sources:
        sys.exit("check_synchronizers: no Verilog sources")
    json_path = args.json
    if not json_path:
        os.makedirs(args.build, exist_ok=True)
        json_path = os.path.join(args.build, f"{args.top}.json")
        if os.path.exists(json_path):
            os.remove(json_path)
        run_yosys(sources, args.top, json_path, os.path.join(args.build, f"{args.top}.log"))
    with open(json_path) as file:
        netlist = json.load(file)

    stages, offending = analyse(netlist, args.top)
    print(f"{stages} first synchronizer stages in {args.top}, {len(offending)} fed through logic")
    if stages == 0:
        print("FAIL no synchronizer found, so the netlist was not read as intended")
        return 1
    for bit, clock, inputs, foreign in offending:
        behind = ", ".join(f"{source} ({source_clock})" for source, source_clock in foreign[:6])
        more = f" and {len(foreign) - 6} more" if len(foreign) > 6 else ""
        print(f"  {bit} on {clock}: D is {' = '.join(inputs) or 'unnamed logic'}, logic of {behind}{more}")

    if args.expect is not None:
        wanted = set(filter(None, args.expect.split(",")))
        got = {bit for bit, _, _, _ in offending}
        if got != wanted:
            print(f"FAIL offending bits {', '.join(sorted(got))}, expected {', '.join(sorted(wanted))}")
            return 1
        print(f"PASS the offending bits are exactly {', '.join(sorted(wanted))}")
        return 0
    print("FAIL" if offending else "PASS", f"{len(offending)} first stages fed through logic")
    return 1 if offending else 0


if __name__ == "__main__":
    sys.exit(main())
