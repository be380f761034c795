# ============================================================================
# floorplan.py  nextpnr pre-place regions for the engines and the vote
# ============================================================================

# The 24 engines sit in four bands of six, each band centred on a block RAM
# row, in group order as a snake, so every pair of neighbouring groups is side
# by side. The vote takes the middle of the device between bands 1 and 2.
# Coordinates are nextpnr's X (column) and Y (row) of the LFE5U-85F.

BANDS = [
    (11, 33),       # block RAM row 22
    (35, 57),       # block RAM row 46
    (59, 76),       # block RAM row 70
    (77, 93),       # block RAM row 82
]

FIRST_COLUMN = 2
LAST_COLUMN  = 124
PER_BAND     = 6
VOTE_REGION  = (48, 40, 78, 64)


def engine_box(group):
    band = group // PER_BAND
    place = group % PER_BAND
    if band % 2:
        place = PER_BAND - 1 - place
    width = (LAST_COLUMN - FIRST_COLUMN + 1) / PER_BAND
    x0 = FIRST_COLUMN + int(round(place * width))
    x1 = FIRST_COLUMN + int(round((place + 1) * width)) - 1
    y0, y1 = BANDS[band]
    return x0, y0, x1, y1


for group in range(24):
    ctx.createRectangularRegion(f"engine{group}", *engine_box(group))
ctx.createRectangularRegion("vote", *VOTE_REGION)

counts = {}
for name, cell in ctx.cells:
    if name.startswith("g_engine["):
        group = int(name[len("g_engine["):name.index("]")])
        region = f"engine{group}"
    elif name.startswith("vote."):
        region = "vote"
    else:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1

# A region without cells means the hierarchy names changed
missing = [f"engine{group}" for group in range(24) if f"engine{group}" not in counts]
if "vote" not in counts:
    missing.append("vote")
if missing:
    raise RuntimeError("floorplan: no cells found for " + ", ".join(missing))
print("floorplan: " + ", ".join(f"{region} {count}" for region, count in sorted(counts.items())))
