#!/usr/bin/env python3
# ============================================================================
# check_pnr.py  Clock, edge clock and timing checks of a nextpnr run
# ============================================================================
"""Check a nextpnr-ecp5 log, and its timing report when there is one.

Fails when a FREQUENCY constraint of the LPF was not applied, when a clock of
the timing report has no target in the clock table of the Clock and Reset Plan
or no constraint of its own (nextpnr then times it at its
12 MHz default without complaint), when a clock misses its constraint, on a
hold violation, when the edge clocks of one side share an ECLK index, or on
any nextpnr warning or error. Writes a summary with fmax per clock and the worst path of every clock
crossing, which must stay within one period of the faster clock.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_table import CLOCK_DOC, clock_targets, target_of  # noqa: E402

# Edge clocks and the side of the device they must be on
EDGE_CLOCKS = {
    "tx_eclk": "right",
    "rx_eclk[0]": "left",
    "rx_eclk[1]": "left",
    "rx_eclk[2]": "right",
}
SIDE_OF_BANK = {2: "right", 3: "right", 6: "left", 7: "left"}

# nextpnr warnings that are understood and harmless, with the reason
ALLOWED_WARNINGS = []


def lpf_frequencies(path):
    pattern = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.I)
    frequencies = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                frequencies[match.group(2)] = float(match.group(3))
    if not frequencies:
        sys.exit(f"check_pnr: no FREQUENCY constraint found in {path}")
    return frequencies


def clock_name(name):
    name = re.sub(r"^\$glbnet\$", "", name)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--clocks", default=CLOCK_DOC, help="document holding the clock table")
    parser.add_argument("--report", help="timing report of a routed run")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--fit", action="store_true",
                        help="fail when a resource is used beyond the device")
    parser.add_argument("--limit", type=float,
                        help="fail when the LUT cells exceed this share of the device, in percent")
    args = parser.parse_args()

    failures = []
    frequencies = lpf_frequencies(args.lpf)
    try:
        targets = clock_targets(args.clocks)
    except (OSError, ValueError) as error:
        failures.append(f"no clock targets: {error}")
        targets = {}
    with open(args.log) as handle:
        log = handle.read().splitlines()

    # Warnings, errors and hold violations
    for line in log:
        if "Hold/min time violation" in line:
            failures.append(f"nextpnr: {line.strip()}")
        elif line.startswith(("Warning:", "ERROR:")):
            if not any(re.search(allowed, line) for allowed, _ in ALLOWED_WARNINGS):
                failures.append(f"nextpnr: {line.strip()}")

    # Every FREQUENCY line applied with its value
    applied = {}
    for line in log:
        match = re.match(r"Info: constraining clock net '(.+)' to ([0-9.]+) MHz", line)
        if match:
            applied[match.group(1)] = float(match.group(2))
    for name, mhz in sorted(frequencies.items()):
        if name not in applied:
            failures.append(f"FREQUENCY {name} {mhz} MHz was not applied")
        elif abs(applied[name] - mhz) > 0.01:
            failures.append(f"FREQUENCY {name} applied as {applied[name]} MHz, not {mhz}")

    # Edge clock promotion
    promoted = {}
    for line in log:
        match = re.match(r"Info: Promoted '(.+)' to bank (\d+) ECLK(\d)\.", line)
        if match:
            promoted[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    used = {}
    for name, side in EDGE_CLOCKS.items():
        if name not in promoted:
            failures.append(f"edge clock {name} was not promoted")
            continue
        bank, index = promoted[name]
        if SIDE_OF_BANK.get(bank) != side:
            failures.append(f"edge clock {name} is in bank {bank}, not on the {side} side")
        if (side, index) in used:
            failures.append(f"edge clocks {used[(side, index)]} and {name} share ECLK{index} "
                            f"on the {side} side, so they need the same CLKDIVF")
        used[(side, index)] = name
    for name in sorted(set(promoted) - set(EDGE_CLOCKS)):
        failures.append(f"unexpected edge clock {name}")

    lines = ["Edge clocks", ""]
    lines += [f"  {name:<12} bank {bank} ECLK{index}" for name, (bank, index) in sorted(promoted.items())]

    # Resources, from the LUT count before packing and the device table
    resources = {}
    for line in log:
        match = re.match(r"Info:\s+Total (LUT4s|DFFs):\s+(\d+)/\s*(\d+)", line)
        if match is None:
            match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", line)
        if match:
            resources[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not resources:
        failures.append("the log has no utilisation figures")
    lines += ["", f"  {'Resource':<16}{'Used':>10}{'Available':>11}{'Share':>8}", ""]
    for name in sorted(resources):
        used, available = resources[name]
        if used == 0:
            continue
        share = 100.0 * used / available if available else 0.0
        lines.append(f"  {name:<16}{used:>10}{available:>11}{share:>7.0f}%")
        if args.fit and used > available:
            failures.append(f"{name} needs {used} of {available} ({share:.0f}%), "
                            "the design does not fit the device")
    if args.limit is not None:
        if "TRELLIS_COMB" not in resources:
            failures.append("the log has no TRELLIS_COMB figure to hold against the limit")
        else:
            used, available = resources["TRELLIS_COMB"]
            share = 100.0 * used / available
            if share > args.limit:
                failures.append(f"TRELLIS_COMB needs {share:.1f}% of the device, "
                                f"above the limit of {args.limit:.0f}%")

    # Timing of a routed run
    if args.report:
        try:
            with open(args.report) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            failures.append(f"no timing report: {error}")
            report = {}
        fmax = report.get("fmax")
        if not fmax:
            failures.append("the timing report has no fmax section")
            fmax = {}
        lines += ["", f"{'Clock':<16}{'Target MHz':>12}{'Fmax MHz':>12}{'Margin':>10}", ""]
        for raw, entry in sorted(fmax.items()):
            name = clock_name(raw)
            target = entry.get("constraint")
            achieved = entry.get("achieved")
            timed = target
            target = target_of(name, targets)
            if target is None:
                failures.append(f"clock {name} has no target in the clock table")
            if name not in frequencies:
                failures.append(f"clock {name} has no FREQUENCY constraint "
                                f"(timed at {timed} MHz)")
            elif timed is None or target is None or abs(timed - target) > 0.01:
                failures.append(f"clock {name} timed at {timed} MHz, its target is {target}")
            if achieved is None or target is None or achieved < target:
                failures.append(f"clock {name} reaches {achieved} MHz, below {target}")
            margin = (achieved / target - 1.0) * 100.0 if achieved and target else 0.0
            lines.append(f"  {name:<14}{target or 0:>12.2f}{achieved or 0:>12.2f}{margin:>9.1f}%")
        # A crossing path must arrive within one period of the faster of its
        # two clocks, so the bits of a Gray pointer never straddle two
        # destination cycles.
        lines += ["", f"  {'Crossing':<36}{'Worst ns':>10}{'Bound ns':>10}", ""]
        for path in report.get("critical_paths", []):
            source = clock_name(path.get("from", "").split()[-1])
            sink = clock_name(path.get("to", "").split()[-1])
            if source == sink:
                continue
            delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
            known = [target_of(name, targets) for name in (source, sink)
                     if target_of(name, targets) is not None]
            bound = 1000.0 / max(known) if len(known) == 2 else None
            lines.append(f"  {source + ' -> ' + sink:<36}{delay:>10.2f}"
                         + (f"{bound:>10.2f}" if bound else f"{'port':>10}"))
            if bound and delay > bound:
                failures.append(f"crossing {source} -> {sink} takes {delay:.2f} ns, "
                                f"above its bound of {bound:.2f} ns")

    lines += ["", "Result: " + ("FAIL" if failures else "PASS")]
    lines += [f"  {failure}" for failure in failures]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
