#!/usr/bin/env python3
# ============================================================================
# placement_picture.py  Placement map of a routed netlist as PNG
# ============================================================================
"""Draw where every placed cell of a routed nextpnr netlist sits.

Reads the JSON that nextpnr writes with --write, takes each cell's
NEXTPNR_BEL location and colours its tile by the top-level unit that owns the
most cells there. Writes a small PNG and a legend with the cell count of every
unit. Fails when the netlist has no placed cells.
"""

import argparse
import colorsys
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

SCALE = 4
BACKGROUND = (24, 24, 24)

# Unit of a cell, from its hierarchical name
UNITS = [
    (re.compile(r"^g_engine\[(\d+)\]\."), "engine"),
    (re.compile(r"^g_link\[(\d+)\]\."), "link"),
    (re.compile(r"^(vote)\."), "vote"),
    (re.compile(r"^(release|hit_release)\."), "release"),
    (re.compile(r"^(prim_tx|transmitter)\."), "transmitter"),
    (re.compile(r"^(timing|timing_rx)\."), "timing"),
    (re.compile(r"^(resets|clocks|rgmii_io)\."), "clocks, resets, RGMII"),
    (re.compile(r"^(readout)\."), "readout"),
    (re.compile(r"^(eth_mac)\."), "Ethernet"),
    (re.compile(r"^(regs_eth|regs_engine)\."), "registers, counters"),
    (re.compile(r"^(g_rates\[\d+\]|spy)\."), "rates, spy"),
]

FIXED_COLOURS = {
    "link": (255, 255, 255),
    "vote": (255, 40, 40),
    "release": (255, 200, 0),
    "transmitter": (0, 255, 255),
    "timing": (255, 0, 255),
    "clocks, resets, RGMII": (160, 160, 160),
    "readout": (0, 140, 255),
    "Ethernet": (140, 255, 0),
    "registers, counters": (255, 120, 0),
    "rates, spy": (180, 120, 255),
    "other": (110, 110, 110),
}


def unit_of(name):
    for pattern, unit in UNITS:
        match = pattern.match(name)
        if match:
            if unit == "engine":
                return f"engine {int(match.group(1)):02d}"
            return unit
    return "other"


def colour_of(unit):
    if unit.startswith("engine"):
        index = int(unit.split()[1])
        # Neighbouring engines get well separated hues
        hue = ((index * 7) % 24) / 24.0
        red, green, blue = colorsys.hsv_to_rgb(hue, 0.65, 0.85)
        return (int(red * 255), int(green * 255), int(blue * 255))
    return FIXED_COLOURS.get(unit, FIXED_COLOURS["other"])


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row][column])

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_picture: expected one flattened module, found {len(modules)}")
    cells = next(iter(modules.values())).get("cells", {})

    location = re.compile(r"^X(\d+)/Y(\d+)/")
    tiles = defaultdict(Counter)
    units = Counter()
    width = height = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = location.match(bel)
        if match is None:
            sys.exit(f"placement_picture: unparsed location {bel} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        tiles[(x, y)][unit] += 1
        units[unit] += 1
        width, height = max(width, x + 1), max(height, y + 1)
    if not units:
        sys.exit("placement_picture: no placed cell in the netlist")

    pixels = [[BACKGROUND] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        colour = colour_of(counts.most_common(1)[0][0])
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            for column in range(x * SCALE, x * SCALE + SCALE - 1):
                pixels[row][column] = colour
    write_png(args.png, width * SCALE, height * SCALE, pixels)

    lines = [f"{'Unit':<24}{'Cells':>8}  Colour", ""]
    for unit in sorted(units):
        red, green, blue = colour_of(unit)
        lines.append(f"{unit:<24}{units[unit]:>8}  #{red:02x}{green:02x}{blue:02x}")
    lines += ["", f"{len(tiles)} tiles hold placed cells, grid {width} x {height}"]
    with open(args.legend, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
