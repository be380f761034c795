#!/usr/bin/env python3
# ============================================================================
# gen_tables.py  Mean-timer and correction table generator
# ============================================================================

import argparse
import math
import os
import re
import sys
import tempfile
from fractions import Fraction
from itertools import combinations, product

# ----------------------------------------------------------------------------
# Geometry and units
# ----------------------------------------------------------------------------

T_MAX = 122
RB = 20
KAPPA = 0.10
KAPPA_TEXT = "0.10"
LAYER_PITCH = 13
HALF_CELL = 21
SLOPE_MAX = Fraction(LAYER_PITCH, HALF_CELL)
LAYERS = 4
CELLS_PER_LAYER = 4
PAIR_SEARCH = 8

ENTRY_SLOTS = 64
LANES = 4
ITEM_WORDS = ENTRY_SLOTS * LANES
CORR_WORDS = 512
DENOMINATOR_CODE = {2: 0, 4: 1, 6: 2, 8: 3, 14: 4}

Q_WEIGHTS = (1, -1, -1, 1)
C_WEIGHTS = (-1, 3, -3, 1)

# Correction grid, midpoints of a regular lattice over one cell period
GRID_POSITIONS = 400
GRID_ANGLES = 720
ANGLE_LIMIT_DEG = 45.0

PUBLISHED_FOUR = 26
PUBLISHED_THREE = 48

OUTPUTS = (
    "rtl/gen/shape_rom.vh",
    "rtl/gen/item_rom.mem",
    "rtl/gen/corr_rom.mem",
    "model/gen/tables.h",
    "doc/gen/tables.rst",
)


class ProofError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ProofError(message)


def wire(layer, offset):
    return 2 * offset + (layer & 1)


def sign(sides, layer):
    return 1 if (sides >> layer) & 1 else -1


def side_text(present, sides):
    return "".join(("R" if (sides >> l) & 1 else "L") if (present >> l) & 1 else "-"
                   for l in range(LAYERS))


def layer_list(present):
    return [l for l in range(LAYERS) if (present >> l) & 1]


def round_half_away(value):
    if value >= 0:
        return math.floor(value + 0.5)
    return -math.floor(-value + 0.5)


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Exact feasibility in (x0, slope)
# ----------------------------------------------------------------------------

# A row (a, b, r) stands for a * x0 + b * slope <= r. A region counts as
# feasible only with positive area, so tracks that merely touch a wire or a
# cell edge never create an item.

def cell_rows(layers, offsets, sides=None):
    rows = [(Fraction(0), Fraction(1), SLOPE_MAX), (Fraction(0), Fraction(-1), SLOPE_MAX)]
    for l in layers:
        x_wire = Fraction(wire(l, offsets[l]))
        rows.append((Fraction(1), Fraction(l), x_wire + 1))
        rows.append((Fraction(-1), Fraction(-l), 1 - x_wire))
        if sides is None:
            continue
        if (sides >> l) & 1:
            rows.append((Fraction(-1), Fraction(-l), -x_wire))
        else:
            rows.append((Fraction(1), Fraction(l), x_wire))
    return rows


def vertices(rows):
    points = set()
    for (a1, b1, r1), (a2, b2, r2) in combinations(rows, 2):
        det = a1 * b2 - a2 * b1
        if det == 0:
            continue
        x0 = (r1 * b2 - r2 * b1) / det
        slope = (a1 * r2 - a2 * r1) / det
        if all(a * x0 + b * slope <= r for a, b, r in rows):
            points.add((x0, slope))
    return sorted(points)


def has_area(points):
    if len(points) < 3:
        return False
    x0, y0 = points[0]
    for (x1, y1), (x2, y2) in combinations(points[1:], 2):
        if (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0) != 0:
            return True
    return False


def interior_points(points):
    count = len(points)
    centre = (sum(p[0] for p in points) / count, sum(p[1] for p in points) / count)
    result = [centre]
    for x, y in points:
        result.append(((3 * centre[0] + x) / 4, (3 * centre[1] + y) / 4))
        result.append(((centre[0] + x) / 2, (centre[1] + y) / 2))
    return result


def region(layers, offsets, sides=None):
    points = vertices(cell_rows(layers, offsets, sides))
    return points if has_area(points) else None


# ----------------------------------------------------------------------------
# Shape enumeration
# ----------------------------------------------------------------------------

def pair_steps():
    # Feasible offset steps between two layers. The set is an interval, so a
    # search that ends infeasible on both sides covers every step.
    steps = {}
    for low, high in combinations(range(LAYERS), 2):
        allowed = []
        for step in range(-PAIR_SEARCH, PAIR_SEARCH + 1):
            offsets = [0] * LAYERS
            offsets[low] = PAIR_SEARCH
            offsets[high] = PAIR_SEARCH + step
            if region((low, high), offsets) is not None:
                allowed.append(step)
        require(allowed and -PAIR_SEARCH not in allowed and PAIR_SEARCH not in allowed,
                f"pair search of layers {low},{high} not bounded")
        require(allowed == list(range(allowed[0], allowed[-1] + 1)),
                f"pair steps of layers {low},{high} not an interval")
        require(max(abs(s) for s in allowed) <= CELLS_PER_LAYER - 1,
                f"layers {low},{high} reach {allowed}, wider than {CELLS_PER_LAYER} cells")
        steps[(low, high)] = set(allowed)
    return steps


def span_fits(layers, offsets, steps):
    return all(offsets[b] - offsets[a] in steps[(a, b)] for a, b in combinations(layers, 2))


def four_layer_coefficients(sides):
    s = [sign(sides, l) for l in range(LAYERS)]
    a = sum(q * v for q, v in zip(Q_WEIGHTS, s))
    b = sum(c * v for c, v in zip(C_WEIGHTS, s))
    weights = [5 * a * Q_WEIGHTS[l] + b * C_WEIGHTS[l] for l in range(LAYERS)]
    return weights, 5 * a * a + b * b


def three_layer_coefficients(layers, sides):
    a, b, c = layers
    weights = [0] * LAYERS
    weights[a], weights[b], weights[c] = c - b, -(c - a), b - a
    return weights, sum(weights[l] * sign(sides, l) for l in layers)


def make_item(present, offsets, sides):
    layers = layer_list(present)
    if len(layers) == LAYERS:
        weights, denominator = four_layer_coefficients(sides)
    else:
        weights, denominator = three_layer_coefficients(layers, sides)
    coefficients = [weights[l] * sign(sides, l) if l in layers else 0 for l in range(LAYERS)]
    require(sum(coefficients) == denominator, "denominator is not the coefficient sum")
    if denominator == 0:
        return None
    constant = sum(weights[l] * wire(l, offsets[l]) for l in layers)
    if denominator < 0:
        coefficients = [-c for c in coefficients]
        constant, denominator = -constant, -denominator
    divisor = math.gcd(denominator, constant, *coefficients)
    coefficients = [c // divisor for c in coefficients]
    constant //= divisor
    denominator //= divisor

    require(denominator in DENOMINATOR_CODE, f"denominator {denominator} not tabulated")
    require(all(abs(c) <= 7 for c in coefficients), f"coefficient out of 4 bits {coefficients}")
    require(-128 <= constant <= 127, f"constant {constant} out of 8 bits")

    pair = None
    for dz in range(1, LAYERS):
        for i in layers:
            j = i + dz
            if j in layers and sign(sides, i) == sign(sides, j):
                pair = (i, j)
                break
        if pair:
            break
    require(pair is not None, "no same-side pair")
    return {"present": present, "offsets": tuple(offsets), "sides": sides,
            "c": coefficients, "d": denominator, "p": constant, "pair": pair}


def enumerate_shapes():
    steps = pair_steps()
    shapes = []
    degenerate = []
    layer_sets = [tuple(range(LAYERS))] + [tuple(l for l in range(LAYERS) if l != missing)
                                           for missing in range(LAYERS)]
    for layers in layer_sets:
        present = sum(1 << l for l in layers)
        for values in product(range(CELLS_PER_LAYER), repeat=len(layers)):
            if min(values) != 0:
                continue
            offsets = [0] * LAYERS
            for l, v in zip(layers, values):
                offsets[l] = v
            if not span_fits(layers, offsets, steps):
                continue
            if region(layers, offsets) is None:
                continue
            lateralities = []
            for sides in range(1 << LAYERS):
                if sides & ~present:
                    continue
                if region(layers, offsets, sides) is None:
                    continue
                item = make_item(present, offsets, sides)
                if item is None:
                    degenerate.append((present, tuple(offsets), sides))
                    continue
                lateralities.append(item)
            if lateralities:
                shapes.append({"present": present, "offsets": tuple(offsets),
                               "items": lateralities})

    # Order: four-layer by offsets, then three-layer by missing layer and offsets
    def order(shape):
        four = shape["present"] == (1 << LAYERS) - 1
        missing = 0 if four else layer_list(((1 << LAYERS) - 1) & ~shape["present"])[0]
        return (0 if four else 1, missing, shape["offsets"])

    shapes.sort(key=order)
    for shape in shapes:
        shape["items"].sort(key=lambda item: item["sides"])
    return shapes, degenerate, steps


def split_entries(shapes):
    entries = []
    for shape in shapes:
        items = shape["items"]
        for start in range(0, len(items), LANES):
            entries.append({"present": shape["present"], "offsets": shape["offsets"],
                            "items": items[start:start + LANES]})
    require(len(entries) <= ENTRY_SLOTS, f"{len(entries)} entries exceed {ENTRY_SLOTS}")
    return entries


# ----------------------------------------------------------------------------
# Word encoding and decoding
# ----------------------------------------------------------------------------

def shape_word(entry):
    four = 1 if entry["present"] == (1 << LAYERS) - 1 else 0
    word = four << 15 | entry["present"] << 11
    for l in range(LAYERS):
        word |= entry["offsets"][l] << (3 + 2 * l)
    return word | len(entry["items"])


def model_word(item):
    # The model reads every coefficient and the constant from this layout
    word = 1 << 35 | item["sides"] << 31
    for l in range(LAYERS):
        word |= (item["c"][l] & 0xF) << (15 + 4 * l)
    word |= DENOMINATOR_CODE[item["d"]] << 12
    word |= item["pair"][0] << 10 | item["pair"][1] << 8
    return word | (item["p"] & 0xFF)


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def half_curvatures(offsets):
    x = [wire(l, offsets[l]) for l in range(LAYERS)]
    return (x[0] - 2 * x[1] + x[2]) // 2, (x[1] - 2 * x[2] + x[3]) // 2


def term_fields(item):
    # The engine forms N = |alpha| H1 + |beta| H2 with H1 = sign(alpha) G1
    # and H2 = sign(beta) G2 (alpha = c0 s0, beta = c3 s3). These are the
    # signs of the terms of H1 and H2 and the signed curvature codes, each
    # bit as the lane used to derive it from c0, c3 and the sides.
    s = [item["sides"] >> l & 1 for l in range(LAYERS)]
    flip1 = int(item["c"][0] < 0) ^ (1 - s[0])
    flip2 = int(item["c"][3] < 0) ^ (1 - s[3])
    half1, half2 = half_curvatures(item["offsets"])
    require(abs(half1) <= 2 and abs(half2) <= 2, f"curvature out of range {half1}, {half2}")
    i, j = item["pair"]
    return {"n11": s[1] ^ flip1, "n12": 1 - (s[2] ^ flip1),
            "n21": 1 - (s[1] ^ flip2), "n22": s[2] ^ flip2,
            "k1": -half1 if flip1 else half1, "k2": -half2 if flip2 else half2,
            "gap": wire(j, item["offsets"][j]) - wire(i, item["offsets"][i])}


# A multiple m of 244 (or of 122) in -2..2 is held as {m < 0, m > 0, bit 3 of
# 244 m, |m| = 1}, so that every bit of 244 m is one of these bits or the
# XOR of two of them, which the lane forms inside its carry cells.
MULTIPLE_CODE = {0: 0b0000, 1: 0b0101, 2: 0b0110, -1: 0b1011, -2: 0b1010}
MULTIPLE_VALUE = {code: value for value, code in MULTIPLE_CODE.items()}


def multiple_code(value):
    require(value in MULTIPLE_CODE, f"multiple {value} outside -2..2")
    return MULTIPLE_CODE[value]


def item_word(item):
    fields = term_fields(item)
    word = 1 << 35 | item["sides"] << 31
    word |= (item["c"][3] & 0xF) << 27 | (item["c"][0] & 0xF) << 23
    word |= DENOMINATOR_CODE[item["d"]] << 20
    word |= item["pair"][0] << 18 | item["pair"][1] << 16
    word |= multiple_code(fields["gap"]) << 12
    word |= fields["n22"] << 11 | fields["n21"] << 10 | fields["n12"] << 9 | fields["n11"] << 8
    word |= multiple_code(fields["k2"]) << 4 | multiple_code(fields["k1"])
    return word


def decode_shape(word):
    return {"four": word >> 15 & 1, "present": word >> 11 & 0xF,
            "offsets": tuple(word >> (3 + 2 * l) & 3 for l in range(LAYERS)),
            "nlat": word & 7}


def decode_item(word):
    # c1, c2 and p are not stored. They are read off the engine's own sum
    # N = |c0| H1 + |c3| H2, whose terms the word gives.
    codes = {v: k for k, v in DENOMINATOR_CODE.items()}
    c0 = signed(word >> 23 & 0xF, 4)
    c3 = signed(word >> 27 & 0xF, 4)
    n11, n12, n21, n22 = (word >> 8 & 1, word >> 9 & 1, word >> 10 & 1, word >> 11 & 1)
    k1 = MULTIPLE_VALUE.get(word & 0xF)
    k2 = MULTIPLE_VALUE.get(word >> 4 & 0xF)
    c1 = abs(c0) * (-2 if n11 else 2) + abs(c3) * (-1 if n21 else 1)
    c2 = abs(c0) * (-1 if n12 else 1) + abs(c3) * (-2 if n22 else 2)
    legal = k1 is not None and k2 is not None
    return {"valid": word >> 35 & 1, "sides": word >> 31 & 0xF,
            "c": [c0, c1, c2, c3], "d": codes.get(word >> 20 & 7),
            "pair": (word >> 18 & 3, word >> 16 & 3),
            "p": 2 * (abs(c0) * k1 + abs(c3) * k2) if legal else None,
            "n": (n11, n12, n21, n22), "k": (k1, k2),
            "gap": MULTIPLE_VALUE.get(word >> 12 & 0xF)}


def decode_model_word(word):
    codes = {v: k for k, v in DENOMINATOR_CODE.items()}
    return {"sides": word >> 31 & 0xF,
            "c": [signed(word >> (15 + 4 * l) & 0xF, 4) for l in range(LAYERS)],
            "d": codes.get(word >> 12 & 7), "pair": (word >> 10 & 3, word >> 8 & 3),
            "p": signed(word & 0xFF, 8)}


def engine_residuals(item, t, origin):
    # r1 and r2 as the lane forms them, H less the signed step sigma t0,
    # with the flips taken back from the term signs
    s = [item["sides"] >> l & 1 for l in range(LAYERS)]
    n11, n12, n21, n22 = item["n"]
    flip1 = n11 ^ s[1]
    flip2 = n22 ^ s[2]
    h1 = ((-1 if item["c"][0] < 0 else 1) * t[0] + (-2 if n11 else 2) * t[1]
          + (-1 if n12 else 1) * t[2] + 2 * T_MAX * item["k"][0])
    h2 = ((-1 if n21 else 1) * t[1] + (-2 if n22 else 2) * t[2]
          + (-1 if item["c"][3] < 0 else 1) * t[3] + 2 * T_MAX * item["k"][1])
    sigma1 = 2 * (s[0] - 2 * s[1] + s[2]) * (-1 if flip1 else 1)
    sigma2 = 2 * (s[1] - 2 * s[2] + s[3]) * (-1 if flip2 else 1)
    return h1 - sigma1 * origin, h2 - sigma2 * origin


def build_words(entries):
    shapes = [shape_word(e) for e in entries]
    items = [0] * ITEM_WORDS
    models = [0] * ITEM_WORDS
    for index, entry in enumerate(entries):
        for lane, item in enumerate(entry["items"]):
            items[lane * ENTRY_SLOTS + index] = item_word(item)
            models[lane * ENTRY_SLOTS + index] = model_word(item)
    return shapes, items, models


# ----------------------------------------------------------------------------
# Exact proofs on the encoded tables
# ----------------------------------------------------------------------------

PROOF_ORIGINS = (Fraction(0), Fraction(-371, 3), Fraction(977, 7))


def prove_tables(shape_words, item_words, four_entries, source):
    proven = 0
    require(len(shape_words) <= ENTRY_SLOTS, f"{source}: too many shape entries")
    seen = set()
    for index, word in enumerate(shape_words):
        shape = decode_shape(word)
        layers = layer_list(shape["present"])
        four = len(layers) == LAYERS
        where = f"{source}: entry {index}"
        require(shape["four"] == four and len(layers) >= 3, f"{where}: bad layer set")
        require((index < four_entries) == four, f"{where}: four-layer entries must come first")
        require(1 <= shape["nlat"] <= LANES, f"{where}: bad laterality count")
        require(min(shape["offsets"][l] for l in layers) == 0, f"{where}: offsets not based")
        require(all(shape["offsets"][l] == 0 for l in range(LAYERS) if l not in layers),
                f"{where}: offset set for absent layer")
        x_wire = [wire(l, shape["offsets"][l]) for l in range(LAYERS)]
        previous = -1
        for lane in range(LANES):
            item = decode_item(item_words[lane * ENTRY_SLOTS + index])
            at = f"{where} lane {lane}"
            if lane >= shape["nlat"]:
                require(item_words[lane * ENTRY_SLOTS + index] == 0, f"{at}: unused lane not zero")
                continue
            sides = item["sides"]
            require(item["valid"] == 1, f"{at}: lane not valid")
            require(sides & ~shape["present"] == 0, f"{at}: side set for absent layer")
            require(sides > previous, f"{at}: lateralities out of order")
            previous = sides
            key = (shape["present"], shape["offsets"], sides)
            require(key not in seen, f"{at}: duplicate item")
            seen.add(key)
            require(item["d"] is not None, f"{at}: bad denominator code")
            require(item["p"] is not None and item["gap"] is not None, f"{at}: bad multiple code")
            require(all(item["c"][l] == 0 for l in range(LAYERS) if l not in layers),
                    f"{at}: coefficient on absent layer")
            require(sum(item["c"]) == item["d"], f"{at}: coefficients do not sum to D")
            reference = make_item(shape["present"], list(shape["offsets"]), sides)
            require(reference is not None, f"{at}: degenerate laterality")
            require(item["pair"] == reference["pair"], f"{at}: angle pair {item['pair']}, "
                    f"rule gives {reference['pair']}")
            i, j = item["pair"]
            require(i < j and i in layers and j in layers and sign(sides, i) == sign(sides, j),
                    f"{at}: angle pair not a same-side pair")

            points = region(layers, shape["offsets"], sides)
            require(points is not None, f"{at}: laterality has no track with |theta| <= 45 deg")
            for x0, slope in interior_points(points):
                x = [x0 + slope * l for l in range(LAYERS)]
                require(abs(slope) < SLOPE_MAX, f"{at}: proof track outside angle range")
                drift = {}
                for l in layers:
                    require(abs(x[l] - x_wire[l]) < 1, f"{at}: proof track leaves cell")
                    require((x[l] >= x_wire[l]) == bool(sides >> l & 1), f"{at}: side mismatch")
                    drift[l] = T_MAX * abs(x[l] - x_wire[l])
                for origin in PROOF_ORIGINS:
                    t = {l: origin + drift[l] for l in layers}
                    total = sum(item["c"][l] * t[l] for l in layers) + T_MAX * item["p"]
                    require(Fraction(total) / item["d"] == origin,
                            f"{at}: t0 {Fraction(total) / item['d']} for true {origin} "
                            f"(track x0={x0}, slope={slope})")
                    s = sign(sides, i)
                    u = s * (t[j] - t[i]) + T_MAX * item["gap"]
                    require(u == T_MAX * (x[j] - x[i]), f"{at}: angle u {u} wrong")
                    if four:
                        drift_signed = [sign(sides, l) * (t[l] - origin) for l in range(LAYERS)]
                        r1 = (drift_signed[0] - 2 * drift_signed[1] + drift_signed[2]
                              + T_MAX * (x_wire[0] - 2 * x_wire[1] + x_wire[2]))
                        r2 = (drift_signed[1] - 2 * drift_signed[2] + drift_signed[3]
                              + T_MAX * (x_wire[1] - 2 * x_wire[2] + x_wire[3]))
                        require(r1 == 0 and r2 == 0, f"{at}: straightness r1={r1} r2={r2}")
                        r1, r2 = engine_residuals(item, t, origin)
                        require(r1 == 0 and r2 == 0, f"{at}: lane residuals r1={r1} r2={r2}")
                    proven += 1
    for index in range(len(shape_words), ENTRY_SLOTS):
        for lane in range(LANES):
            require(item_words[lane * ENTRY_SLOTS + index] == 0,
                    f"{source}: item word of unused entry {index} lane {lane} not zero")
    return proven, seen


# ----------------------------------------------------------------------------
# Correction table under the non-uniform drift relation
# ----------------------------------------------------------------------------

def drift_fraction(distance):
    # Inverse of d = tau + KAPPA tau (1 - tau), the root in 0..1
    root = (1 + KAPPA) ** 2 - 4 * KAPPA * distance
    return ((1 + KAPPA) - math.sqrt(root)) / (2 * KAPPA)


def bucket_of(u):
    return clamp(math.floor(u / 8), -32, 31)


def class_of(item):
    four = 1 if item["present"] == (1 << LAYERS) - 1 else 0
    return four, item["pair"][1] - item["pair"][0]


def correction_table(items_by_key, degenerate):
    stats = {}
    coverage_misses = []
    used = set()
    for position_index in range(GRID_POSITIONS):
        x0 = 2.0 * (position_index + 0.5) / GRID_POSITIONS
        for angle_index in range(GRID_ANGLES):
            theta = -ANGLE_LIMIT_DEG + 2 * ANGLE_LIMIT_DEG * (angle_index + 0.5) / GRID_ANGLES
            slope = math.tan(math.radians(theta)) * LAYER_PITCH / HALF_CELL
            cells, distance, sides = [], [], 0
            for l in range(LAYERS):
                x = x0 + slope * l
                cell = math.floor((x - (l & 1)) / 2 + 0.5)
                cells.append(cell)
                distance.append(abs(x - wire(l, cell)))
                if x >= wire(l, cell):
                    sides |= 1 << l
            times = [T_MAX * drift_fraction(d) for d in distance]

            for missing in (None, 0, 1, 2, 3):
                layers = [l for l in range(LAYERS) if l != missing]
                present = sum(1 << l for l in layers)
                base = min(cells[l] for l in layers)
                offsets = tuple(cells[l] - base if l in layers else 0 for l in range(LAYERS))
                key = (present, offsets, sides & present)
                item = items_by_key.get(key)
                if item is None:
                    if key not in degenerate:
                        coverage_misses.append((key, x0, theta))
                    continue
                used.add(key)
                x_wire = [wire(l, offsets[l]) for l in range(LAYERS)]
                t0 = (sum(item["c"][l] * times[l] for l in layers) + T_MAX * item["p"]) / item["d"]

                four, dz = class_of(item)
                accepted = all(0 <= times[l] - t0 <= T_MAX for l in layers)
                if four and accepted:
                    signed_drift = [sign(sides, l) * (times[l] - t0) for l in range(LAYERS)]
                    r1 = (signed_drift[0] - 2 * signed_drift[1] + signed_drift[2]
                          + T_MAX * (x_wire[0] - 2 * x_wire[1] + x_wire[2]))
                    r2 = (signed_drift[1] - 2 * signed_drift[2] + signed_drift[3]
                          + T_MAX * (x_wire[1] - 2 * x_wire[2] + x_wire[3]))
                    accepted = abs(r1) <= RB and abs(r2) <= RB
                entry = stats.setdefault((four, dz), {"buckets": {}, "rejected": 0})
                if not accepted:
                    entry["rejected"] += 1
                    continue
                i, j = item["pair"]
                u = sign(sides, i) * (times[j] - times[i]) + T_MAX * (x_wire[j] - x_wire[i])
                sums = entry["buckets"].setdefault(bucket_of(u), [0, 0.0, 0.0])
                sums[0] += 1
                sums[1] += t0
                sums[2] += t0 * t0

    require(not coverage_misses, f"grid tracks outside the tables, first {coverage_misses[:3]}")

    words = [0] * CORR_WORDS
    corr = {}
    for four in (0, 1):
        for dz in range(1, LAYERS):
            for bucket in range(-32, 32):
                centre = 8 * bucket + 4
                tangent = centre * HALF_CELL / (T_MAX * dz * LAYER_PITCH)
                angle_code = clamp(round_half_away(math.degrees(math.atan(tangent)) / 3), -15, 15)
                sums = stats.get((four, dz), {"buckets": {}})["buckets"].get(bucket)
                value = 0
                if sums:
                    value = clamp(-round_half_away(sums[1] / sums[0]), -16, 15)
                corr[(four, dz, bucket)] = (angle_code, value, sums[0] if sums else 0)
                address = four << 8 | dz << 6 | (bucket & 63)
                words[address] = (angle_code & 31) << 5 | (value & 31)

    summary = {}
    for key, entry in sorted(stats.items()):
        count = sum(s[0] for s in entry["buckets"].values())
        total = sum(s[1] for s in entry["buckets"].values())
        square = sum(s[2] for s in entry["buckets"].values())
        after_total, after_square = 0.0, 0.0
        for bucket, (n, s1, s2) in entry["buckets"].items():
            c = corr[(key[0], key[1], bucket)][1]
            after_total += s1 + n * c
            after_square += s2 + 2 * c * s1 + n * c * c
        mean = total / count
        after_mean = after_total / count
        summary[key] = {
            "tracks": count, "rejected": entry["rejected"],
            "mean": mean, "rms": math.sqrt(max(square / count - mean * mean, 0.0)),
            "after_mean": after_mean,
            "after_rms": math.sqrt(max(after_square / count - after_mean ** 2, 0.0)),
            "buckets": sorted(entry["buckets"]),
        }
        require(abs(after_mean) <= abs(mean) + 1e-9,
                f"correction of class {key} does not reduce the mean bias")
    return words, corr, summary, used


# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------

RULE = "=" * 76


def banner(prefix, name, text):
    return f"{prefix} {RULE}\n{prefix} {name}  {text}\n{prefix} {RULE}\n"


def write_shape_vh(entries, shape_words, four_entries):
    lines = [banner("//", "shape_rom.vh",
                    "Shape table, generated by scripts/gen_tables.py, do not edit"), "\n"]
    lines.append(f"localparam SHAPE_ENTRIES = {len(entries)};\n")
    lines.append(f"localparam FOUR_ENTRIES  = {four_entries};\n\n")
    lines.append("// {four, present[3:0], off3, off2, off1, off0, nlat[2:0]}\n")
    lines.append("function [15:0] shape_word(input [5:0] entry);\n")
    lines.append("    case (entry)\n")
    for index, (entry, word) in enumerate(zip(entries, shape_words)):
        offsets = "".join(str(entry["offsets"][l]) if (entry["present"] >> l) & 1 else "-"
                          for l in range(LAYERS))
        lines.append(f"    6'd{index:<2d}: shape_word = 16'h{word:04x};  // {offsets}\n")
    lines.append("    default: shape_word = 16'h0000;\n")
    lines.append("    endcase\n")
    lines.append("endfunction\n")
    return "".join(lines)


def write_mem(name, text, words, digits, address_note):
    lines = [banner("//", name, f"{text}, generated by scripts/gen_tables.py, do not edit")]
    lines.append(f"// {address_note}\n")
    for word in words:
        lines.append(f"{word:0{digits}x}\n")
    return "".join(lines)


def write_header(entries, shape_words, model_words, corr_words, four_entries):
    out = [banner("//", "tables.h",
                  "Engine tables, generated by scripts/gen_tables.py, do not edit")]
    out.append("\n#pragma once\n\n#include <cstdint>\n\nnamespace dtbx {\nnamespace tables {\n\n")
    out.append(f"constexpr int T_MAX = {T_MAX};\n")
    out.append(f"constexpr int RB = {RB};\n")
    out.append(f"constexpr double KAPPA = {KAPPA_TEXT};\n")
    out.append(f"constexpr int SHAPE_ENTRIES = {len(entries)};\n")
    out.append(f"constexpr int FOUR_ENTRIES = {four_entries};\n")
    out.append(f"constexpr int ENTRY_SLOTS = {ENTRY_SLOTS};\n")
    out.append(f"constexpr int LANES = {LANES};\n")
    out.append("constexpr int DENOMINATOR[5] = {2, 4, 6, 8, 14};\n\n")

    out.append("// Raw words as in shape_rom.vh and corr_rom.mem. The item words hold every\n"
               "// coefficient and p, while item_rom.mem holds the fields the engine reads.\n")
    out.append(f"constexpr uint16_t SHAPE_WORD[ENTRY_SLOTS] = {{\n")
    padded = shape_words + [0] * (ENTRY_SLOTS - len(shape_words))
    for start in range(0, ENTRY_SLOTS, 8):
        out.append("    " + ", ".join(f"0x{w:04x}" for w in padded[start:start + 8]) + ",\n")
    out.append("};\n\n")
    out.append(f"constexpr uint64_t ITEM_WORD[{ITEM_WORDS}] = {{\n")
    for start in range(0, ITEM_WORDS, 4):
        out.append("    " + ", ".join(f"0x{w:09x}ull" for w in model_words[start:start + 4]) + ",\n")
    out.append("};\n\n")
    out.append(f"constexpr uint16_t CORR_WORD[{CORR_WORDS}] = {{\n")
    for start in range(0, CORR_WORDS, 8):
        out.append("    " + ", ".join(f"0x{w:03x}" for w in corr_words[start:start + 8]) + ",\n")
    out.append("};\n\n")

    out.append("// Decoded shapes and items\n")
    out.append("struct Shape {\n    bool four;\n    uint8_t present;\n    uint8_t off[4];\n"
               "    uint8_t nlat;\n};\n\n")
    out.append("struct Item {\n    bool valid;\n    uint8_t sides;\n    int8_t c[4];\n"
               "    uint8_t d;\n    int16_t kt;\n    uint8_t pair_i;\n    uint8_t pair_j;\n"
               "    int8_t p;\n};\n\n")
    out.append("constexpr Shape SHAPE[ENTRY_SLOTS] = {\n")
    for word in padded:
        s = decode_shape(word)
        off = ", ".join(str(v) for v in s["offsets"])
        out.append(f"    {{{'true' if s['four'] else 'false'}, 0x{s['present']:x}, {{{off}}}, "
                   f"{s['nlat']}}},\n")
    out.append("};\n\n")
    out.append("constexpr Item ITEM[ENTRY_SLOTS][LANES] = {\n")
    for index in range(ENTRY_SLOTS):
        lanes = []
        for lane in range(LANES):
            word = model_words[lane * ENTRY_SLOTS + index]
            if word == 0:
                lanes.append("{false, 0, {0, 0, 0, 0}, 0, 0, 0, 0, 0}")
                continue
            i = decode_model_word(word)
            c = ", ".join(f"{v:2d}" for v in i["c"])
            lanes.append(f"{{true, 0x{i['sides']:x}, {{{c}}}, {i['d']:2d}, {T_MAX * i['p']:5d}, "
                         f"{i['pair'][0]}, {i['pair'][1]}, {i['p']:3d}}}")
        out.append("    {" + ",\n     ".join(lanes) + "},\n")
    out.append("};\n\n")

    out.append("struct Correction {\n    int8_t angle_code;\n    int8_t corr;\n};\n\n")
    out.append(f"constexpr Correction CORR[{CORR_WORDS}] = {{\n")
    for start in range(0, CORR_WORDS, 8):
        cells = []
        for w in corr_words[start:start + 8]:
            cells.append(f"{{{signed(w >> 5, 5):3d}, {signed(w & 31, 5):3d}}}")
        out.append("    " + ", ".join(cells) + ",\n")
    out.append("};\n\n")
    out.append("}  // namespace tables\n}  // namespace dtbx\n")
    return "".join(out)


def rst_table(headers, rows):
    widths = [max(len(str(x)) for x in [h] + [r[k] for r in rows]) for k, h in enumerate(headers)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(x).ljust(w) for x, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def title(number, text, mark="="):
    heading = f"{number} {text}" if number else text
    return f"{heading}\n{mark * len(heading)}\n\n"


def write_doc(entries, shape_words, item_words, degenerate, steps, counts, corr, summary,
              proven, unused):
    out = [banner("..", "tables.rst",
                  "Mean-timer tables, generated by scripts/gen_tables.py, do not edit"), "\n"]
    out.append(title("", "Mean-Timer Tables", "#"))

    out.append(title("1", "Geometry"))
    out.append(
        f"Wire positions are counted in half cells (21 mm), with the wire of cell c in layer l "
        f"at X = 2c + (l & 1) and a layer pitch of 13 mm. A straight track at angle theta from "
        f"the layer normal moves by tan(theta) x 13/21 half cells per layer, and the tables hold "
        f"every cell shape and laterality that such a track produces up to 45 degrees on "
        f"either side. "
        f"The engine takes the drift time as linear in the distance from the wire, {T_MAX} "
        f"eighths per half cell, and a hit is on the right (R) when x >= X.\n\n")
    out.append(
        "A cell shape, its laterality and the track angle give linear constraints on the track "
        "position and slope. Each candidate was decided exactly in rational arithmetic by "
        "enumerating the vertices of that region, and only regions of positive area are "
        "tabulated, so a track that only grazes a wire or a cell edge creates no item. The "
        "offset steps that two layers can show are listed below. Every step fits in the four "
        "cells that a group holds in each layer.\n\n")
    rows = [(f"{a}, {b}", " ".join(f"{v:+d}" for v in sorted(steps[(a, b)])))
            for a, b in sorted(steps)]
    out.append(rst_table(("Layers", "Offset steps"), rows) + "\n")

    out.append(title("2", "Counts"))
    out.append("The table sizes are listed below. One item is one (shape, laterality) pair "
               "and one entry holds up to four items of one shape.\n\n")
    rows = [
        ("Four-layer shapes", counts["four_shapes"]),
        ("Four-layer shape entries", counts["four_entries"]),
        ("Four-layer items", counts["four_items"]),
        ("Three-layer shapes", counts["three_shapes"]),
        ("Three-layer shape entries", counts["three_entries"]),
        ("Three-layer items", counts["three_items"]),
        ("Degenerate lateralities (D = 0)", len(degenerate)),
        ("Proof tracks checked", proven),
    ]
    out.append(rst_table(("Quantity", "Value"), rows) + "\n")
    if (counts["four_items"], counts["three_items"]) == (PUBLISHED_FOUR, PUBLISHED_THREE):
        out.append(
            f"The item counts agree with the published figures of {PUBLISHED_FOUR} four-layer "
            f"and {PUBLISHED_THREE} three-layer meaningful patterns for this cell layout, which "
            f"count the same (cell shape, laterality) pairs with t0 defined.\n\n")
    else:
        out.append(
            f"The published figures for this cell layout are {PUBLISHED_FOUR} four-layer and "
            f"{PUBLISHED_THREE} three-layer meaningful patterns. The counts here differ because "
            f"they hold every shape and laterality of a track within 45 degrees, with each "
            f"missing layer counted separately and no merging of mirror images.\n\n")

    out.append(title("3", "Shapes"))
    out.append("The shape entries are listed below in table order. Offsets are the cell offsets "
               "of layers 0 to 3 from the lowest cell of the shape, with a dash for the absent "
               "layer, and the lateralities are given as the side of layers 0 to 3.\n\n")
    rows = []
    for index, (entry, word) in enumerate(zip(entries, shape_words)):
        offsets = " ".join(str(entry["offsets"][l]) if (entry["present"] >> l) & 1 else "-"
                           for l in range(LAYERS))
        lats = " ".join(side_text(entry["present"], item["sides"]) for item in entry["items"])
        rows.append((index, "4" if entry["present"] == 15 else "3", offsets,
                     len(entry["items"]), lats, f"{word:04x}"))
    out.append(rst_table(("Entry", "Layers", "Offsets", "Items", "Lateralities", "Word"), rows)
               + "\n")

    out.append(title("4", "Items"))
    out.append(
        f"The items are listed below. With the hit time of layer l written t_l (eighths), "
        f"the crossing time is the sum of c_l t_l plus KT = {T_MAX} p, divided by D. "
        f"Three-layer items are the exact mean-timer solution and four-layer items the "
        f"least-squares solution over both collinearity constraints, reduced by their common "
        f"divisor. The angle pair (i, j) gives u = s (t_j - t_i) + XDT with "
        f"XDT = {T_MAX} (X_j - X_i), where s is the side of the pair (+ for R), and the "
        f"correction class is the layer count with dz = j - i.\n\n")
    rows = []
    for index, entry in enumerate(entries):
        for lane, item in enumerate(entry["items"]):
            i, j = item["pair"]
            x_wire = [wire(l, entry["offsets"][l]) for l in range(LAYERS)]
            rows.append((index, lane, side_text(entry["present"], item["sides"]),
                         *[f"{c:+d}" for c in item["c"]],
                         item["d"], f"{item['p']:+d}", f"{T_MAX * item['p']:+d}",
                         f"{i}-{j}", "+" if item["sides"] >> i & 1 else "-",
                         f"{T_MAX * (x_wire[j] - x_wire[i]):+d}",
                         f"{item_words[lane * ENTRY_SLOTS + index]:09x}"))
    out.append(rst_table(("Entry", "Lane", "Sides", "c0", "c1", "c2", "c3", "D", "p", "KT",
                          "Pair", "s", "XDT", "Word"), rows) + "\n")
    denominators = {}
    for entry in entries:
        for item in entry["items"]:
            key = ("four" if entry["present"] == 15 else "three", item["d"])
            denominators[key] = denominators.get(key, 0) + 1
    out.append("The denominators occur as listed below.\n\n")
    rows = [(k[0].capitalize() + "-layer", k[1], v) for k, v in sorted(denominators.items())]
    out.append(rst_table(("Items", "D", "Count"), rows) + "\n")

    out.append(
        "The item ROM word (the Word column above) holds the fields listed below. It omits "
        "c1, c2 and p, which follow from the terms that the engine adds. With "
        "alpha = c0 s0 and beta = c3 s3 the engine forms N = abs(c0) H1 + abs(c3) H2, where "
        "H1 = sign(alpha) (s0 t0 - 2 s1 t1 + s2 t2 + K1) and "
        "H2 = sign(beta) (s1 t1 - 2 s2 t2 + s3 t3 + K2). So c1 = 2 abs(c0) n11 + abs(c3) n21, "
        "c2 = abs(c0) n12 + 2 abs(c3) n22 and p = 2 (abs(c0) k1 + abs(c3) k2), where a sign "
        "bit n stands for -1 when set and +1 when clear.\n\n")
    rows = [
        ("35", "valid", "the lane holds an item"),
        ("34:31", "s[3:0]", "side of layers 3 to 0, 1 for R"),
        ("30:27", "c3", "signed"),
        ("26:23", "c0", "signed"),
        ("22:20", "dcode", "D of 2, 4, 6, 8, 14 as 0 to 4"),
        ("19:18", "pair_i", "first layer of the same-side pair"),
        ("17:16", "pair_j", "second layer of the same-side pair"),
        ("15:12", "gap code", f"X_j - X_i, so XDT = {T_MAX} times it"),
        ("11", "n22", "sign of 2 t2 in H2"),
        ("10", "n21", "sign of t1 in H2"),
        ("9", "n12", "sign of t2 in H1"),
        ("8", "n11", "sign of 2 t1 in H1"),
        ("7:4", "k2 code", f"sign(beta) K2 / {2 * T_MAX}"),
        ("3:0", "k1 code", f"sign(alpha) K1 / {2 * T_MAX}"),
    ]
    out.append(rst_table(("Bits", "Field", "Meaning"), rows) + "\n")
    out.append(
        "The gap and the curvatures are multiples m in -2 to 2, coded as {m < 0, m > 0, "
        f"bit 3 of {2 * T_MAX} m, abs(m) = 1}}, so that every bit of {2 * T_MAX} m is one code "
        "bit or the XOR of two. The codes are listed below.\n\n")
    rows = [(f"{m:+d}", f"{MULTIPLE_CODE[m]:04b}", f"{(2 * T_MAX * m) & 0xFFF:012b}")
            for m in sorted(MULTIPLE_CODE)]
    out.append(rst_table(("m", "Code", f"{2 * T_MAX} m, 12 bits"), rows) + "\n")

    out.append(
        f"Every item was proved on exact rational tracks inside its region, namely the centre "
        f"of its vertices and the points a half and a quarter of the way from the centre to "
        f"each vertex, each at three crossing times. The equation gives the true t0 exactly, "
        f"r1 and r2 of four-layer items are zero, and u equals {T_MAX} (x_j - x_i), in "
        f"{proven} cases. The check mode repeats these proofs on the committed ROM files.\n\n")

    out.append(title("5", "Degenerate Lateralities"))
    out.append("A laterality with every hit on one side leaves t0 undetermined (D = 0), so it "
               "is not tabulated. The feasible ones are listed below.\n\n")
    rows = [(" ".join(str(o[l]) if (present >> l) & 1 else "-" for l in range(LAYERS)),
             side_text(present, sides)) for present, o, sides in degenerate]
    out.append(rst_table(("Offsets", "Sides"), rows) + "\n")

    out.append(title("6", "Correction Table"))
    out.append(
        f"The correction was derived for the drift relation d = tau + {KAPPA_TEXT} tau (1 - tau), "
        f"tau = T / {T_MAX}. Tracks on a regular grid of {GRID_POSITIONS} positions over one "
        f"cell period and {GRID_ANGLES} angles in -45 to +45 degrees (cell midpoints, no random "
        f"numbers) were evaluated without time quantization, each as its four-layer item and as "
        f"the four three-layer items left after dropping one layer. Only solutions with "
        f"0 <= t_l - t0 <= {T_MAX} in every layer that pass the straightness check, "
        f"{RB} eighths for four layers, are kept. The bias is the engine's t0 less the true "
        f"t0, both exact before the division is rounded. For each class and bucket of u, corr is minus the mean bias rounded half away "
        f"from zero and clamped to -16 to +15, and an empty bucket gets 0. The angle code is "
        f"theta / 3 degrees at the bucket centre u = 8 bucket + 4, rounded the same way and "
        f"clamped to +-15.\n\n")
    out.append("The bias per class is listed below in eighths, before and after correction.\n\n")
    rows = []
    for (four, dz), s in sorted(summary.items()):
        rows.append(("four" if four else "three", dz, s["tracks"], s["rejected"],
                     f"{s['mean']:+.3f}", f"{s['rms']:.3f}", f"{s['after_mean']:+.3f}",
                     f"{s['after_rms']:.3f}", f"{min(s['buckets'])} .. {max(s['buckets'])}"))
    out.append(rst_table(("Layers", "dz", "Solutions", "Rejected", "Mean", "RMS",
                          "Mean after", "RMS after", "Buckets"), rows) + "\n")
    out.append("The corrections per bucket are listed below as angle code and corr, for the "
               "buckets that hold solutions.\n\n")
    classes = sorted(summary)
    used_buckets = sorted(set(b for key in classes for b in summary[key]["buckets"]))
    rows = []
    for bucket in used_buckets:
        row = [bucket]
        for four, dz in classes:
            angle_code, value, count = corr[(four, dz, bucket)]
            row.append(f"{angle_code:+d} / {value:+d}" if count else "")
        rows.append(row)
    headers = ["Bucket"] + [f"{'4' if four else '3'}L dz {dz}" for four, dz in classes]
    out.append(rst_table(headers, rows) + "\n")
    if unused:
        out.append("The grid tracks missed the items listed below, whose regions are narrower "
                   "than the grid spacing.\n\n")
        rows = [(" ".join(str(o[l]) if (present >> l) & 1 else "-" for l in range(LAYERS)),
                 side_text(present, sides)) for present, o, sides in unused]
        out.append(rst_table(("Offsets", "Sides"), rows) + "\n")
    return "".join(out)


# ----------------------------------------------------------------------------
# Reading committed files
# ----------------------------------------------------------------------------

def read_mem(text, digits, count, name):
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        require(re.fullmatch(f"[0-9a-f]{{{digits}}}", line) is not None,
                f"{name} line {number}: cannot parse '{line}'")
        words.append(int(line, 16))
    require(len(words) == count, f"{name}: {len(words)} words, expected {count}")
    return words


def read_shape_vh(text, name):
    entries = re.search(r"localparam SHAPE_ENTRIES = (\d+);", text)
    four = re.search(r"localparam FOUR_ENTRIES\s*= (\d+);", text)
    require(entries is not None and four is not None, f"{name}: localparams missing")
    words = {}
    for match in re.finditer(r"6'd(\d+)\s*: shape_word = 16'h([0-9a-f]{4});", text):
        words[int(match.group(1))] = int(match.group(2), 16)
    count = int(entries.group(1))
    require(sorted(words) == list(range(count)), f"{name}: entries do not match SHAPE_ENTRIES")
    return [words[k] for k in range(count)], int(four.group(1))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate():
    shapes, degenerate, steps = enumerate_shapes()
    entries = split_entries(shapes)
    four_entries = sum(1 for e in entries if e["present"] == (1 << LAYERS) - 1)
    shape_words, item_words, model_words = build_words(entries)
    proven, keys = prove_tables(shape_words, item_words, four_entries, "generated tables")
    for address, (word, model) in enumerate(zip(item_words, model_words)):
        if model:
            engine = decode_item(word)
            require(all(engine[k] == v for k, v in decode_model_word(model).items()),
                    f"item word {address} and its model word decode differently")

    items_by_key = {}
    for entry in entries:
        for item in entry["items"]:
            items_by_key[(item["present"], item["offsets"], item["sides"])] = item
    require(set(items_by_key) == keys, "encoded items differ from the enumeration")
    corr_words, corr, summary, used = correction_table(items_by_key, set(degenerate))
    unused = sorted(set(items_by_key) - used)

    counts = {
        "four_shapes": sum(1 for s in shapes if s["present"] == 15),
        "three_shapes": sum(1 for s in shapes if s["present"] != 15),
        "four_entries": four_entries,
        "three_entries": len(entries) - four_entries,
        "four_items": sum(len(s["items"]) for s in shapes if s["present"] == 15),
        "three_items": sum(len(s["items"]) for s in shapes if s["present"] != 15),
    }
    files = {
        "rtl/gen/shape_rom.vh": write_shape_vh(entries, shape_words, four_entries),
        "rtl/gen/item_rom.mem": write_mem(
            "item_rom.mem", "Item ROM", item_words, 9,
            "{valid, s[3:0], c3, c0, dcode[2:0], pair_i, pair_j, gap code, n22, n21, n12, "
            "n11, k2 code, k1 code} at {lane, entry}"),
        "rtl/gen/corr_rom.mem": write_mem(
            "corr_rom.mem", "Correction ROM", corr_words, 3,
            "{angle_code[4:0], corr[4:0]} at {four, dz[1:0], bucket[5:0]}"),
        "model/gen/tables.h": write_header(entries, shape_words, model_words, corr_words,
                                           four_entries),
        "doc/gen/tables.rst": write_doc(entries, shape_words, item_words, degenerate, steps,
                                        counts, corr, summary, proven, unused),
    }
    return files, counts, degenerate, proven, summary, unused


def write_files(root, files):
    for path, text in files.items():
        full = os.path.join(root, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as handle:
            handle.write(text)


def check(root, compare_dir, scratch):
    failures = []
    committed = {}
    files = {}
    for path in OUTPUTS:
        with open(os.path.join(scratch, path)) as handle:
            files[path] = handle.read()
    for path in OUTPUTS:
        location = os.path.join(root, path)
        if compare_dir and os.path.exists(os.path.join(compare_dir, os.path.basename(path))):
            location = os.path.join(compare_dir, os.path.basename(path))
        if not os.path.exists(location):
            failures.append(f"{location}: missing")
            continue
        with open(location) as handle:
            committed[path] = handle.read()
        if committed[path] != files[path]:
            old = committed[path].splitlines()
            new = files[path].splitlines()
            line = next((k for k in range(min(len(old), len(new))) if old[k] != new[k]),
                        min(len(old), len(new)))
            failures.append(f"{location}: differs from the generator output at line {line + 1}")

    # Proofs again on the committed ROM contents
    if all(p in committed for p in OUTPUTS[:2]):
        try:
            shape_words, four_entries = read_shape_vh(committed[OUTPUTS[0]], OUTPUTS[0])
            item_words = read_mem(committed[OUTPUTS[1]], 9, ITEM_WORDS, OUTPUTS[1])
            proven, _ = prove_tables(shape_words, item_words, four_entries, "committed tables")
            print(f"committed tables: {proven} proof tracks pass")
        except ProofError as error:
            failures.append(f"proof of committed tables failed: {error}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Generate and check the mean-timer tables.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a temporary folder and compare with the committed files")
    parser.add_argument("--compare-dir",
                        help="with --check, take any output found here (by file name) "
                             "in place of the committed one")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="repository root")
    args = parser.parse_args()
    if args.compare_dir and not args.check:
        parser.error("--compare-dir needs --check")
    if args.compare_dir and not os.path.isdir(args.compare_dir):
        parser.error(f"--compare-dir {args.compare_dir} is not a folder")

    try:
        files, counts, degenerate, proven, summary, unused = generate()
    except ProofError as error:
        print(f"gen_tables: FAILED: {error}", file=sys.stderr)
        return 1

    print(f"four-layer: {counts['four_shapes']} shapes, {counts['four_entries']} entries, "
          f"{counts['four_items']} lateralities (published count {PUBLISHED_FOUR})")
    print(f"three-layer: {counts['three_shapes']} shapes, {counts['three_entries']} entries, "
          f"{counts['three_items']} lateralities (published count {PUBLISHED_THREE})")
    print(f"degenerate lateralities: {len(degenerate)}, proof tracks: {proven}, "
          f"items missed by the correction grid: {len(unused)}")
    for (four, dz), s in sorted(summary.items()):
        print(f"class {'four' if four else 'three'} dz={dz}: {s['tracks']} solutions, "
              f"bias {s['mean']:+.3f} rms {s['rms']:.3f}, "
              f"after correction {s['after_mean']:+.3f} rms {s['after_rms']:.3f}")

    if not args.check:
        write_files(args.root, files)
        print(f"wrote {len(files)} files under {args.root}")
        return 0

    with tempfile.TemporaryDirectory(prefix="gen_tables_") as scratch:
        write_files(scratch, files)
        failures = check(args.root, args.compare_dir, scratch)
    if failures:
        for failure in failures:
            print(f"gen_tables --check: FAILED: {failure}", file=sys.stderr)
        return 1
    print("gen_tables --check: all outputs match and every proof passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
