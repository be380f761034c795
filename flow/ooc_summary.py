#!/usr/bin/env python3
# ============================================================================
# ooc_summary.py  Resources and fmax of an out-of-context unit run
# ============================================================================
"""Summarize an out-of-context nextpnr run: LUTs, flip-flops, block RAMs and
fmax per clock. Fails on a missing report section, on a clock timed at
nextpnr's default instead of the target, on a missed target and on any
nextpnr warning or error."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--mhz", type=float, required=True, help="fabric clock target")
    args = parser.parse_args()

    failures = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        report = {}
        failures.append(f"no timing report: {error}")
    with open(args.log) as handle:
        for line in handle:
            if line.startswith(("Warning:", "ERROR:")):
                failures.append(f"nextpnr: {line.strip()}")

    used = report.get("utilization", {})
    if not used:
        failures.append("the report has no utilization section")
    luts = used.get("TRELLIS_COMB", {}).get("used", 0)
    flops = used.get("TRELLIS_FF", {}).get("used", 0)
    rams = used.get("DP16KD", {}).get("used", 0)

    lines = [f"Out-of-context run of {args.unit}", "",
             f"  LUTs (TRELLIS_COMB)  {luts:>8}",
             f"  Flip-flops           {flops:>8}",
             f"  Block RAMs (DP16KD)  {rams:>8}", "",
             f"  {'Clock':<16}{'Target MHz':>12}{'Fmax MHz':>12}"]
    fmax = report.get("fmax", {})
    # Fabric and edge clocks, and the eth clock at the same margin over 125 MHz
    allowed = (args.mhz, 2 * args.mhz, args.mhz * 125 / 80)
    if not fmax:
        failures.append("the report has no fmax section")
    for name, entry in sorted(fmax.items()):
        clock = re.sub(r"^\$glbnet\$", "", name)
        target, achieved = entry.get("constraint"), entry.get("achieved")
        lines.append(f"  {clock:<16}{target or 0:>12.2f}{achieved or 0:>12.2f}")
        if target is None or achieved is None:
            failures.append(f"clock {clock} lacks a constraint or a result")
        elif min(abs(target - mhz) for mhz in allowed) > 0.01:
            failures.append(f"clock {clock} is timed at {target} MHz, not at its target")
        elif achieved < target:
            failures.append(f"clock {clock} reaches {achieved:.2f} MHz, below {target:.2f}")

    lines += ["", "Result: " + ("FAIL" if failures else "PASS")] + [f"  {item}" for item in failures]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
