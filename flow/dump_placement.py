# nextpnr post-route script: write every placed cell's location for the placement picture
import os

with open(os.environ.get("PLACEMENT_OUT", "placement.csv"), "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        handle.write(f"{location.x},{location.y},{cell.type},{name}\n")
