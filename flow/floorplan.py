# nextpnr pre-place script: constrain every unit's cells to its region
import collections
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan_regions import REGIONS, chain_region, chain_stripes, unit_region

# flip-flops are left free: the packer clusters them with the logic cells they belong to, and a region on a
# cluster member that differs from its root's makes the cluster unplaceable
FIXED = ("TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG",
         "TRELLIS_ECLKBUF", "TRELLIS_FF")

chains = set()
for name, cell in ctx.cells:
    if name.startswith("chain["):
        chains.add(name[:name.index("]")])
antennas = len(chains)
regions = dict(REGIONS)
if os.environ.get("CHAIN_STRIPES", "1") == "1" and antennas:
    regions.update(chain_stripes(antennas))


def region_of(cell_name):
    stripe = chain_region(cell_name) if "chain0_rx" in regions else None
    return stripe or unit_region(cell_name)


for name, rectangles in regions.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for extra in rectangles[1:]:
        ex0, ey0, ex1, ey1 = extra
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            if ex0 <= location.x <= ex1 and ey0 <= location.y <= ey1:
                ctx.addBelToRegion(name, bel)

# carry chains are placed as one macro, so every cell of a chain takes the region of the logic around it
parent = {}


def find(cell):
    while parent.get(cell, cell) != cell:
        cell = parent[cell]
    return cell


carry_nets = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for name, cell in ctx.cells:
    for port_name, port in cell.ports:
        if port.net is None:
            continue
        if port_name in ("FCI", "FCO"):
            carry_nets[port.net.name].append(name)
        elif name.startswith("$nextpnr_CCU2C"):
            neighbours[name].append(port.net)

for members in carry_nets.values():
    for other in members[1:]:
        parent[find(other)] = find(members[0])

votes = collections.defaultdict(collections.Counter)
for name, nets in neighbours.items():
    for net in nets:
        # the chain's operands come from its unit's own logic
        if net.driver.cell is not None:
            region = region_of(net.driver.cell.name)
            if region:
                votes[find(name)][region] += 1

placed = collections.Counter()
for name, cell in ctx.cells:
    if cell.type in FIXED:
        continue
    if name in parent or name.startswith("$nextpnr_CCU2C"):
        counter = votes.get(find(name))
        region = counter.most_common(1)[0][0] if counter else None
    else:
        region = region_of(name)
    if region:
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1
print("floorplan: cells constrained per region:", dict(placed))
