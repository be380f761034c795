#!/usr/bin/env python3
# ============================================================================
# check_pins.py  Pin and bank rules of the LPF against the top level
# ============================================================================
"""Check constraints/dtbx.lpf against the ports of rtl/dtbx_top.v, and its
FREQUENCY lines against the clock table of the Clock and Reset Plan.

Every failure is printed with its rule. With --expect the exit status is zero
only when exactly the listed rules fail, which is how a bad LPF is shown to be
caught.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from clock_table import CLOCK_DOC, PORT_CLOCKS, clock_targets, target_of  # noqa: E402

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASES = ("/usr/local/share/trellis/database", "/usr/share/trellis/database")

# Bank of every port, or of the ports that start with the key followed by [
PORT_BANKS = {
    "bunch_clk": 2, "ttc": 2,
    "link0_clk": 7, "link0_data": 7,
    "link1_clk": 6, "link1_data": 6,
    "link2_clk": 3, "link2_data": 3,
    "prim_clk": 3, "prim_data": 3,
    "eth_rxc": 3,
    "eth_txc": 4, "eth_tx_ctl": 4, "eth_txd": 4, "eth_rx_ctl": 4, "eth_rxd": 4,
    "eth_ref_clk": 4, "eth_mdc": 4, "eth_mdio": 4,
}

# Clock inputs and the pin function they need. eth_ref_clk has none, because
# bank 4 has no clock-capable pin. It reaches a global buffer through general
# routing, which suits the transmit side where the PHY adds the clock delay.
CLOCK_PINS = {
    "bunch_clk": r"GPLL\d+T_IN",
    "link0_clk": r"^PCLKT\d_\d$",
    "link1_clk": r"^PCLKT\d_\d$",
    "link2_clk": r"^PCLKT\d_\d$",
    "eth_rxc": r"^LRC_GPLL\d+T_IN$",
    "eth_ref_clk": None,
}

# I/O standards allowed at 2.5 V and whether they are differential
STANDARDS = {"LVDS": True, "LVCMOS25": False}
BANK_VOLTAGE = 2.5

# Left and right banks, the only ones with true LVDS outputs (A/B pairs)
LVDS_OUTPUT_BANKS = (2, 3, 6, 7)


def find_database():
    roots = [os.environ["TRELLIS_DB"]] if os.environ.get("TRELLIS_DB") else list(DATABASES)
    for root in roots:
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if os.path.exists(path):
            return path
    sys.exit(f"check_pins: no Trellis database with {DEVICE}/iodb.json under {', '.join(roots)}")


def load_balls(path):
    """Ball name -> {bank, col, row, pio, function, dqs}"""
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(entry["col"], entry["row"], entry["pio"]): entry
                for entry in database["pio_metadata"]}
    balls = {}
    for ball, site in database["packages"][PACKAGE].items():
        entry = metadata.get((site["col"], site["row"], site["pio"]))
        if entry is None:
            continue
        balls[ball] = {
            "bank": entry["bank"], "col": site["col"], "row": site["row"], "pio": site["pio"],
            "function": entry.get("function", ""), "dqs": entry.get("dqs", ""),
        }
    return balls


def complement(balls, ball):
    """The other ball of a differential pair (A with B, C with D)"""
    site = balls[ball]
    partner = {"A": "B", "B": "A", "C": "D", "D": "C"}[site["pio"]]
    for name, other in balls.items():
        if (other["col"], other["row"], other["pio"]) == (site["col"], site["row"], partner):
            return name
    return None


def top_ports(path):
    """Port bit name -> direction, in declaration order"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"\bmodule\s+dtbx_top\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"check_pins: no module dtbx_top header in {path}")
    ports = {}
    declaration = re.compile(
        r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+)\s*:\s*(\d+)\]\s*)?(\w+)")
    for match in declaration.finditer(header.group(1)):
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for index in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        sys.exit(f"check_pins: no ports found in {path}")
    return ports


def parse_lpf(path):
    """Commands of the LPF, and the lines that are not understood"""
    commands = {"bank": {}, "locate": {}, "iobuf": {}, "frequency": {}}
    unparsed = []
    patterns = {
        "bank": re.compile(r'^BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s*V$', re.I),
        "locate": re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([A-Z0-9]+)"$'),
        "iobuf": re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Z0-9_.]+)+)$'),
        "frequency": re.compile(r'^FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ$'),
    }
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not text.endswith(";") or text.count(";") != 1:
                unparsed.append((number, line.rstrip()))
                continue
            text = text[:-1].strip()
            for kind, pattern in patterns.items():
                match = pattern.match(text)
                if match:
                    break
            else:
                unparsed.append((number, line.rstrip()))
                continue
            if kind == "bank":
                commands["bank"][int(match.group(1))] = float(match.group(2))
            elif kind == "locate":
                commands["locate"].setdefault(match.group(1), []).append((match.group(2), number))
            elif kind == "iobuf":
                settings = dict(item.split("=", 1) for item in match.group(2).split())
                commands["iobuf"].setdefault(match.group(1), []).append((settings, number))
            else:
                commands["frequency"].setdefault(match.group(1), []).append(float(match.group(2)))
    return commands, unparsed


def port_base(port):
    return port.split("[", 1)[0]


def check(lpf_path, top_path, balls, clocks_path=CLOCK_DOC):
    failures = []

    def fail(rule, message):
        failures.append((rule, message))

    ports = top_ports(top_path)
    commands, unparsed = parse_lpf(lpf_path)
    for number, line in unparsed:
        fail("unparsed-line", f"line {number} is not understood: {line.strip()}")

    for port, entries in commands["locate"].items():
        if port not in ports:
            fail("unknown-port", f"LOCATE of {port}, which is not a port of dtbx_top")
        if len(entries) > 1:
            fail("duplicate-port", f"{port} is located {len(entries)} times")
    for port, entries in commands["iobuf"].items():
        if port not in ports:
            fail("unknown-port", f"IOBUF of {port}, which is not a port of dtbx_top")
        if len(entries) > 1:
            fail("duplicate-port", f"{port} has {len(entries)} IOBUF lines")

    owner = {}
    used_banks = set()
    for port, direction in ports.items():
        base = port_base(port)
        if port not in commands["locate"]:
            fail("missing-port", f"{port} has no LOCATE")
            continue
        if port not in commands["iobuf"]:
            fail("missing-port", f"{port} has no IOBUF")
            continue
        ball = commands["locate"][port][0][0]
        settings = commands["iobuf"][port][0][0]
        if ball not in balls:
            fail("unknown-ball", f"{port} is on {ball}, which is not a ball of {PACKAGE}")
            continue
        site = balls[ball]
        used_banks.add(site["bank"])

        expected = PORT_BANKS.get(base)
        if expected is None:
            fail("wrong-bank", f"{port} has no bank in the pin plan")
        elif site["bank"] != expected:
            fail("wrong-bank", f"{port} is on {ball} in bank {site['bank']}, the plan has bank {expected}")

        standard = settings.get("IO_TYPE")
        if standard not in STANDARDS:
            fail("io-standard", f"{port} has IO_TYPE {standard}, not one of {', '.join(STANDARDS)}")
            standard = None
        differential = STANDARDS.get(standard, False)
        if differential and site["pio"] not in ("A", "C"):
            fail("lvds-pair", f"{port} is on {ball} (PIO {site['pio']}), not the true pin of a pair")
        if differential and direction != "input" and (
                site["pio"] != "A" or site["bank"] not in LVDS_OUTPUT_BANKS):
            fail("lvds-output", f"{port} drives LVDS from {ball} (bank {site['bank']}, "
                                f"PIO {site['pio']}), which is not an A/B true LVDS pair")

        taken = [ball]
        if differential:
            partner = complement(balls, ball)
            if partner is None:
                fail("lvds-pair", f"{port} on {ball} has no complement ball in {PACKAGE}")
            else:
                taken.append(partner)
        for item in taken:
            if item in owner:
                fail("duplicate-ball", f"{port} and {owner[item]} both use ball {item}")
            else:
                owner[item] = port

        if base in CLOCK_PINS:
            needed = CLOCK_PINS[base]
            if needed is not None and not re.search(needed, site["function"]):
                fail("clock-pin", f"clock {port} is on {ball} ({site['function'] or 'no clock function'}), "
                                  f"which is not a {needed} pin")

    for bank in sorted(used_banks):
        voltage = commands["bank"].get(bank)
        if voltage is None:
            fail("bank-voltage", f"bank {bank} is used but has no BANK VCCIO line")
        elif abs(voltage - BANK_VOLTAGE) > 1e-6:
            fail("bank-voltage", f"bank {bank} is set to {voltage} V, not {BANK_VOLTAGE} V")
    for bank in sorted(set(commands["bank"]) - used_banks):
        fail("bank-voltage", f"bank {bank} has a VCCIO line but no port")

    # Clock targets of the Clock and Reset Plan
    try:
        targets = clock_targets(clocks_path)
    except (OSError, ValueError) as error:
        fail("clock-target", f"no clock targets: {error}")
        targets = {}
    constrained = set()
    for name, values in sorted(commands["frequency"].items()):
        target = target_of(name, targets)
        if len(values) > 1:
            fail("clock-target", f"{name} has {len(values)} FREQUENCY lines")
        if target is None:
            fail("clock-target", f"FREQUENCY of {name}, which is no clock of the clock table")
            continue
        constrained.add(name if name in targets else PORT_CLOCKS[name])
        for value in values:
            if abs(value - target) > 1e-6:
                fail("clock-target", f"FREQUENCY {name} {value:g} MHz, the clock table has {target:g} MHz")
    for name in sorted(set(targets) - constrained):
        fail("clock-target", f"clock {name} of the clock table has no FREQUENCY line")

    return ports, commands, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/dtbx.lpf")
    parser.add_argument("--top", default="rtl/dtbx_top.v")
    parser.add_argument("--clocks", default=CLOCK_DOC, help="document holding the clock table")
    parser.add_argument("--expect", default="",
                        help="comma-separated rules that must fail, and no others")
    args = parser.parse_args()

    balls = load_balls(find_database())
    ports, _, failures = check(args.lpf, args.top, balls, args.clocks)
    for rule, message in failures:
        print(f"FAIL [{rule}] {message}")

    if args.expect:
        expected = set(args.expect.split(","))
        seen = {rule for rule, _ in failures}
        if seen == expected:
            print(f"check_pins: {args.lpf} fails exactly on {', '.join(sorted(expected))}, as expected")
            return 0
        print(f"check_pins: expected failures {sorted(expected)}, got {sorted(seen)}")
        return 1

    if failures:
        print(f"check_pins: {len(failures)} failures in {args.lpf}")
        return 1
    print(f"check_pins: {len(ports)} port bits of dtbx_top placed and checked in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
