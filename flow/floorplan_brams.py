# ============================================================================
# floorplan_brams.py  nextpnr pre-place sites for the engines' block RAMs
# ============================================================================

# Without sites the placer scattered the five block RAMs of one engine over
# up to 100 columns of a row, and the routes from a table to its lane were
# the worst grade-7 paths. Each engine's block RAMs are therefore fixed side
# by side in the middle of its span of a block RAM row, in the four bands of
# six of flow/floorplan.py, and the engine's logic gathers around them. The
# other block RAMs and every other cell stay free.

ROWS     = [22, 46, 70, 82]
PER_BAND = 6
ORDER    = ["items", "corrections", "quotients", "bin_ring.data_ram", "bin_ring.rank_ram"]

# Block RAM sites of each row, in column order
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.setdefault(location.y, []).append((location.x, str(bel)))
for row in ROWS:
    sites[row].sort()


def engine_sites(group):
    band = group // PER_BAND
    place = group % PER_BAND
    if band % 2:
        place = PER_BAND - 1 - place
    row = sites[ROWS[band]]
    span = len(row) / PER_BAND
    first = int(round(place * span + (span - len(ORDER)) / 2))
    return [name for _, name in row[first:first + len(ORDER)]]


placed = 0
for name, cell in ctx.cells:
    if not name.startswith("g_engine[") or cell.type != "DP16KD":
        continue
    group = int(name[len("g_engine["):name.index("]")])
    table = name[name.index("].engine.") + len("].engine."):]
    table = table[:table.rindex(".0.0")] if table.endswith(".0.0") else table
    if table not in ORDER:
        raise RuntimeError(f"floorplan_brams: unknown engine block RAM {name}")
    cell.setAttr("BEL", engine_sites(group)[ORDER.index(table)])
    placed += 1

if placed != 24 * len(ORDER):
    raise RuntimeError(f"floorplan_brams: {placed} engine block RAMs found, {24 * len(ORDER)} expected")
print(f"floorplan_brams: {placed} engine block RAMs given sites")
