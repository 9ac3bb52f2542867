# nextpnr pre-route hook: held cells back into their regions, after the placer's refinement
#
# The refinement's swap move checks the region of the cell it moves but not
# that of the cell it displaces. A free cell next to a region that takes the
# site of a held cell sends the held one to its own old site, outside. We
# move each such cell to the nearest free legal site inside its region. It
# reads REGIONS and region_of, which flow/floorplan.py left in this
# interpreter as the pre-place script.
for required in ("REGIONS", "region_of"):
    if required not in globals():
        raise RuntimeError(f"keep_regions: {required} is not set, so flow/floorplan.py did not run before it")


def inside(loc, box):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


# cells that share a slice with another
# A flip-flop fed through DI sits in its LUT's slice, and carry chains and
# LUT RAM are placed whole, so none of them can move alone.
bound_together = set()
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports and cell.ports["DI"].net is not None:
        driver = cell.ports["DI"].net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB":
            bound_together.update((name, driver.name))
    elif cell.type == "TRELLIS_RAMW":
        bound_together.add(name)
    elif cell.type == "TRELLIS_COMB" and "MODE" in cell.params and str(cell.params["MODE"]) != "LOGIC":
        bound_together.add(name)

strays = []
for name, region in sorted(region_of.items()):
    cell = ctx.cells[name]
    if not inside(ctx.getBelLocation(cell.bel), REGIONS[region]):
        strays.append((name, region))

# sites of each type inside each region
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        continue
    loc = ctx.getBelLocation(bel)
    for region, box in REGIONS.items():
        if inside(loc, box):
            sites.setdefault((region, kind), []).append((loc.x, loc.y, loc.z, bel))

moved = []
left = []
for name, region in strays:
    cell = ctx.cells[name]
    old = cell.bel
    here = ctx.getBelLocation(old)
    if name in bound_together:
        left.append(f"{name} at X{here.x}/Y{here.y}, which shares its slice")
        continue
    strength = cell.belStrength
    candidates = sorted(sites.get((region, cell.type), []),
                        key=lambda site: (abs(site[0] - here.x) + abs(site[1] - here.y), site[:3]))
    for x, y, _, bel in candidates:
        if not ctx.checkBelAvail(bel):
            continue
        ctx.unbindBel(old)
        ctx.bindBel(bel, cell, strength)
        if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
            moved.append((name, here.x, here.y, x, y))
            break
        ctx.unbindBel(bel)
        ctx.bindBel(old, cell, strength)
    else:
        left.append(f"{name} at X{here.x}/Y{here.y}, no free legal site in {region}")

# Placement is legal only where every site still is, so check them all once.
for bel in ctx.getBels():
    if not ctx.checkBelAvail(bel) and not ctx.isBelLocationValid(bel, False):
        raise RuntimeError(f"keep_regions: site {bel} is not legal after the moves")

farthest = max((abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in moved), default=0)
print(f"keep_regions: {len(moved)} of {len(region_of)} held cells moved back into their regions, "
      f"farthest {farthest} tiles")
for name, x0, y0, x1, y1 in moved:
    print(f"keep_regions: {name} X{x0}/Y{y0} to X{x1}/Y{y1}")
for text in left:
    print(f"keep_regions: left outside: {text}")
