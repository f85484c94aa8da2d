# nextpnr pre-place script: constrain every unit's cells to its region
import collections
import json
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan_regions as plan

# placed by the pin plan and the clock constraints
FIXED = {"TRELLIS_IO", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG",
         "TRELLIS_ECLKBUF"}
CONSTANTS = {"$PACKER_GND_NET", "$PACKER_VCC_NET"}

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# a rule that matches nothing has lost its cells to a renaming, so they would be placed by their neighbours
stale = plan.stale_rules(cells)
if stale:
    print("floorplan: ERROR: these rules of flow/floorplan_regions.py match no cell of the netlist: "
          + ", ".join(stale), flush=True)
    sys.exit(1)
chains = {name[:name.index("]")] for name in cells if name.startswith("chain[")}
antennas = len(chains)
subregions = os.environ.get("SUBREGIONS", "1") == "1"
regions = plan.regions(antennas, os.environ.get("CHAIN_STRIPES", "1") == "1", subregions)
stripes = {name: rectangles for name, rectangles in regions.items()
           if name not in plan.REGIONS and name not in plan.SUBREGIONS}


def source(cell, port):
    ports = cell.ports
    if port not in ports or ports[port].net is None or ports[port].net.driver.cell is None:
        return None, None
    driver = ports[port].net.driver
    return driver.cell, driver.port


# connections for the rules of the plan, without clocks and constants
netlist = {}
for name, cell in cells.items():
    if cell.type in FIXED:
        continue
    loads, drivers, outputs = [], [], []
    for item in list(cell.ports):
        net = item.second.net
        if net is None or net.name in CONSTANTS or net.name.startswith("$glbnet"):
            continue
        if net.driver.cell is not None and net.driver.cell.name == name and net.driver.port == item.first:
            outputs.append(net.name)
            # the wrapped containers iterate in a for statement but not in a comprehension
            for user in net.users:
                if user.cell is not None:
                    loads.append(user.cell.name)
        elif net.driver.cell is not None:
            drivers.append(net.driver.cell.name)
    netlist[name] = (cell.type, loads, drivers, outputs)
for name, (kind, loads, drivers, outputs) in netlist.items():
    netlist[name] = (kind, [other for other in loads if other in netlist],
                     [other for other in drivers if other in netlist], outputs)
assigned = plan.assign(netlist, antennas, stripes=stripes, subregions=subregions)

# clusters of the packer
# The Python API does not expose the packer's clusters, so they are rebuilt from the dedicated
# connections that only a cluster uses: a flip-flop on DI from its logic cell's F, a carry
# chain's FCO to FCI, a LUT5 to LUT7 on F1, FXA and FXB, and a distributed RAM's write port.
parent = {}


def find(name):
    root = name
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(name, name) != root:
        parent[name], name = root, parent[name]
    return root


def join(first, second):
    parent.setdefault(first, first)
    parent.setdefault(second, second)
    parent[find(first)] = find(second)


LINKS = {"DI": "F", "FCI": "FCO", "F1": "F", "FXA": "OFX", "FXB": "OFX"}
head = set()
inputs = collections.Counter()
for name, cell in cells.items():
    if cell.type not in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW"):
        continue
    for port, driver_port in LINKS.items():
        driver, pin = source(cell, port)
        if driver is not None and driver.type == "TRELLIS_COMB" and pin == driver_port:
            join(name, driver.name)
            inputs[name] += 1
    if cell.type == "TRELLIS_COMB":
        for port in ("WAD0", "WAD1", "WAD2", "WAD3", "WD"):
            driver, _ = source(cell, port)
            if driver is not None and driver.type == "TRELLIS_RAMW":
                join(name, driver.name)
        if "$RAMW_BLOCK" in name:
            join(name, name[:name.rindex("$")] + "$DPRAM_COMB0")
        mode = str(cell.params["MODE"]) if "MODE" in cell.params else ""
        if mode == "CCU2":
            driver, pin = source(cell, "FCI")
            if driver is None or pin != "FCO":
                head.add(name)

members = collections.defaultdict(list)
for name in list(parent):
    members[find(name)].append(name)


def rank(name):
    # the packer's root: a carry chain's head, a distributed RAM's first cell, otherwise the logic cell
    # with the most dedicated inputs
    return (name in head, name.endswith("$DPRAM_COMB0"), cells[name].type == "TRELLIS_COMB", inputs[name], name)


# Every member of a cluster must share one region. Yosys names a logic cell after one of its nets,
# often a net of a neighbouring unit, while a flip-flop keeps its register's name, so a cluster goes
# where its flip-flops go. Without them it follows its root, and packer-made cells (a carry feed-in,
# for example) carry no unit name, so a root without a region gives way to the other members.
moved = collections.Counter()
for group in members.values():
    registers = collections.Counter(assigned[n][0] for n in group if cells[n].type == "TRELLIS_FF" and assigned[n][0])
    region = registers.most_common(1)[0][0] if registers else assigned[max(group, key=rank)][0]
    if region is None:
        votes = collections.Counter(assigned[n][0] for n in group if assigned[n][0])
        region = votes.most_common(1)[0][0] if votes else None
    for name in group:
        if assigned[name][0] != region:
            moved[(cells[name].type, assigned[name][0], region)] += 1
            assigned[name] = (region, "cluster" if region else "free")

for name, rectangles in regions.items():
    x0, y0, x1, y1 = rectangles[0]
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
extras = [(name, rectangle) for name, rectangles in regions.items() for rectangle in rectangles[1:]]
if extras:
    for bel in ctx.getBels():
        location = ctx.getBelLocation(bel)
        for name, (x0, y0, x1, y1) in extras:
            if x0 <= location.x <= x1 and y0 <= location.y <= y1:
                ctx.addBelToRegion(name, bel)

placed = collections.Counter()
rules = collections.Counter()
for name, (region, rule) in assigned.items():
    rules[rule] += 1
    if region:
        ctx.constrainCellToRegion(name, region)
        cells[name].setAttr("FLOORPLAN_REGION", region)
        cells[name].setAttr("FLOORPLAN_RULE", rule)
        placed[region] += 1

print("floorplan: clusters", len(members), "with", sum(len(group) for group in members.values()), "cells")
print("floorplan: cells constrained per region", dict(sorted(placed.items())))
print("floorplan: cells by rule", dict(sorted(rules.items())))
print("floorplan: cells moved to their cluster's region", dict(moved))

# the regions in force, for the placement check
if "PLACEMENT_OUT" in os.environ:
    record = os.path.join(os.path.dirname(os.environ["PLACEMENT_OUT"]) or ".", "regions.json")
    with open(record, "w") as handle:
        json.dump({"antennas": antennas, "regions": regions}, handle, indent=1)
