# nextpnr pre-place script: constrain every unit's cells to its region
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan_regions import REGIONS, unit_region

for name, rectangles in REGIONS.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for extra in rectangles[1:]:
        for bel in ctx.getBels():
            location = ctx.getBelLocation(bel)
            ex0, ey0, ex1, ey1 = extra
            if ex0 <= location.x <= ex1 and ey0 <= location.y <= ey1:
                ctx.addBelToRegion(name, bel)

placed = {}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DELAYF"):
        continue
    region = unit_region(name)
    if region:
        ctx.constrainCellToRegion(name, region)
        placed[region] = placed.get(region, 0) + 1
print("floorplan: cells constrained per region:", placed)
