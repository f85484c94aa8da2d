# nextpnr pre-route script: put back every cell that the placer left outside its floorplan region
#
# The annealer checks the region of the cell that it moves but not that of the cell it swaps out, so a few
# cells can end outside their region (runs/downlink-closure.md). Each one goes to the nearest free site of
# its own type inside its region where the tile stays legal. A cell that cannot be put back stays where it
# is, and the placement check then fails on it.
import collections
import json
import os
import sys

folder = os.path.dirname(os.environ.get("PLACEMENT_OUT", "placement.csv")) or "."
try:
    regions = json.load(open(os.path.join(folder, "regions.json")))["regions"]
except (OSError, ValueError, KeyError) as error:
    print(f"region repair: ERROR: no regions.json in {folder}: {error}", flush=True)
    sys.exit(1)


def inside(region, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for (x0, y0, x1, y1) in regions[region])


strays = []
for name, cell in ctx.cells:
    if cell.bel is None or "FLOORPLAN_REGION" not in cell.attrs:
        continue
    region = str(cell.attrs["FLOORPLAN_REGION"])
    location = ctx.getBelLocation(cell.bel)
    if region in regions and not inside(region, location.x, location.y):
        strays.append((name, cell, region, location))
print(f"region repair: {len(strays)} cells outside their region", flush=True)

if strays:
    wanted = {(str(cell.type), region) for _, cell, region, _ in strays}
    sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        location = ctx.getBelLocation(bel)
        for wanted_kind, region in wanted:
            if kind == wanted_kind and inside(region, location.x, location.y):
                sites[(kind, region)].append((bel, location))

    left = []
    for name, cell, region, location in strays:
        old = cell.bel
        moved = False
        candidates = sorted(sites[(str(cell.type), region)],
                            key=lambda site: abs(site[1].x - location.x) + abs(site[1].y - location.y))
        for bel, target in candidates:
            if not ctx.checkBelAvail(bel):
                continue
            ctx.unbindBel(old)
            ctx.bindBel(bel, cell, STRENGTH_STRONG)
            if ctx.isBelLocationValid(bel, False) and ctx.isBelLocationValid(old, False):
                print(f"region repair: {name} from ({location.x}, {location.y}) to ({target.x}, {target.y}) "
                      f"in {region}", flush=True)
                moved = True
                break
            ctx.unbindBel(bel)
            ctx.bindBel(old, cell, STRENGTH_STRONG)
        if not moved:
            left.append(name)
    if left:
        print(f"region repair: {len(left)} cells could not be put back: {', '.join(left[:5])}", flush=True)
