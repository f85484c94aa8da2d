# nextpnr post-route script: write every placed cell's location, floorplan region and the rule that chose it
import os


def attribute(cell, name):
    return str(cell.attrs[name]) if name in cell.attrs else ""


with open(os.environ.get("PLACEMENT_OUT", "placement.csv"), "w") as handle:
    handle.write("x,y,type,region,rule,name\n")
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        region, rule = attribute(cell, "FLOORPLAN_REGION"), attribute(cell, "FLOORPLAN_RULE")
        handle.write(f"{location.x},{location.y},{cell.type},{region},{rule},{name}\n")
