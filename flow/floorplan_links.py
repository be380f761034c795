# ============================================================================
# floorplan_links.py  nextpnr pre-place regions for the link receive sides
# ============================================================================

# Each link's receive-clock logic is kept beside its pins (links 0 and 1 on
# the left edge, link 2 on the right), because the placer otherwise spreads it
# over half the device. Only flip-flops on the link's receive clock and the
# plain LUTs of its data lanes are constrained. Carry chains, RAMs and the
# engine-clock side of the receiver stay free. Coordinates are nextpnr's X
# (column) and Y (row) of the LFE5U-85F.

REGIONS = {
    0: (2, 12, 30, 46),
    1: (2, 46, 30, 82),
    2: (96, 40, 124, 80),
}

for link, box in REGIONS.items():
    ctx.createRectangularRegion(f"link{link}", *box)


def port_net(cell, port):
    try:
        return cell.ports[port].net
    except Exception:
        return None


# The receive clock of a link is the clock of its lane flip-flops
clocks = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    for link in REGIONS:
        if name.startswith(f"g_link[{link}].link_rx.lane["):
            net = port_net(cell, "CLK")
            if net is not None:
                clocks.setdefault(link, {}).setdefault(net.name, 0)
                clocks[link][net.name] += 1
receive_clock = {link: max(counts, key=counts.get) for link, counts in clocks.items()}

counts = {}
for name, cell in ctx.cells:
    for link in REGIONS:
        prefix = f"g_link[{link}].link_rx."
        if not name.startswith(prefix):
            continue
        take = False
        if cell.type == "TRELLIS_FF":
            net = port_net(cell, "CLK")
            take = net is not None and net.name == receive_clock.get(link)
        elif cell.type == "TRELLIS_COMB" and "$CCU2_COMB" not in name:
            take = name.startswith(prefix + "lane[")
        if take:
            ctx.constrainCellToRegion(name, f"link{link}")
            counts[link] = counts.get(link, 0) + 1

# A link without constrained cells means the hierarchy names changed
missing = [link for link in REGIONS if counts.get(link, 0) == 0]
if missing:
    raise RuntimeError("floorplan_links: no cells found for links " + ", ".join(map(str, missing)))
print("floorplan_links: " + ", ".join(f"link{link} {counts[link]} on {receive_clock[link]}"
                                      for link in sorted(counts)))
