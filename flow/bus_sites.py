# nextpnr pre-place script, run after flow/floorplan.py: fixed sites for the wide registers of the clock
# crossings between the register file (control region) and the timer (timer region).
#
# Each of these crossings moves about 200 bits through two or three registers of about 200 flip-flops, each
# register one control set. The crossing's wires pull each register to the edge of its region that faces the
# other region, the spreader pushes them out of it, and the legaliser, bringing them back, rips them up
# against each other: in one heap iteration of A seed 1 the timer side of the configuration crossing took
# 1,390 calls per flip-flop, and the legaliser came near its limit of eight calls per cell
# (runs/slot-band-legaliser.md). Each register here fills whole logic tiles, column by column from the
# region's edge that faces the other region, one bit per flip-flop site in bit order, so that the bits of a
# crossing lie side by side in both regions.
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan_regions as plan

# the first register of each crossing, whose bit order the later registers follow
ROOTS = ["conv_configuration.transfer.held", "conv_status.transfer.held"]

# (region, edge, registers): the registers fill the region's columns from that edge inwards, in this order
BLOCKS = [
    ("timer", "right", ["conv_configuration.transfer.destination_data", "conv_configuration.destination_data",
                        "conv_status.transfer.held"]),
    ("control", "left", ["conv_configuration.transfer.held", "conv_status.transfer.destination_data",
                         "conv_status.destination_data"]),
]

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def region_of(cell):
    return str(cell.attrs["FLOORPLAN_REGION"]) if "FLOORPLAN_REGION" in cell.attrs else None


def net_name(cell, port):
    ports = cell.ports
    if port not in ports or ports[port].net is None:
        return None
    return ports[port].net.name


def suffix(name):
    # Yosys names the flip-flops of a register prefix_TRELLIS_FF_Q, prefix_TRELLIS_FF_Q_1, ...
    match = re.search(r"_TRELLIS_FF_Q(?:_(\d+))?$", name)
    return int(match.group(1) or 0) if match else 0


def source_register(name):
    """The flip-flop that feeds this one's data input, directly or through one logic cell."""
    cell = cells[name]
    # the packer moves the data of a flip-flop without its own logic cell from DI to M
    port = next((p for p in ("M", "DI") if p in cell.ports and cell.ports[p].net is not None
                 and cell.ports[p].net.driver.cell is not None), None)
    if port is None:
        return None
    driver = cell.ports[port].net.driver.cell
    if driver.type == "TRELLIS_FF":
        return driver.name
    candidates = []
    for item in list(driver.ports):
        net = item.second.net
        if net is not None and net.driver.cell is not None and net.driver.cell.type == "TRELLIS_FF" \
                and net.driver.cell.name != name and any(net.driver.cell.name.startswith(r) for r in PREFIXES):
            candidates.append(net.driver.cell.name)
    return candidates[0] if len(candidates) == 1 else None


PREFIXES = [prefix for _, _, registers in BLOCKS for prefix in registers]
order = {}
for root in ROOTS:
    members = sorted((n for n, c in cells.items() if c.type == "TRELLIS_FF" and n.startswith(root + "_TRELLIS_FF_Q")),
                     key=suffix)
    for index, name in enumerate(members):
        order[name] = (root, index)
# later registers take the position of the register that feeds them, as far as it can be traced
for _ in range(3):
    for prefix in PREFIXES:
        for name, cell in cells.items():
            if cell.type == "TRELLIS_FF" and name.startswith(prefix + "_TRELLIS_FF_Q") and name not in order:
                source = source_register(name)
                if source in order:
                    order[name] = order[source]


def bit(name):
    return order.get(name, ("~", suffix(name)))


ff_sites = collections.defaultdict(list)
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        ff_sites[(location.x, location.y)].append((location.z, bel))
for tile in ff_sites:
    ff_sites[tile].sort()

placed_total = 0
for region, edge, registers in BLOCKS:
    rectangles = plan.REGIONS[region]
    if len(rectangles) != 1:
        print(f"bus_sites: ERROR: region {region} is not one rectangle", flush=True)
        raise SystemExit(1)
    x0, y0, x1, y1 = rectangles[0]
    columns = list(range(x1, x0 - 1, -1)) if edge == "right" else list(range(x0, x1 + 1))
    rows = [y for y in range(y0, y1 + 1) if y not in plan.HARD_ROWS]
    tiles = [(x, y) for x in columns for y in rows if ff_sites.get((x, y))]
    cursor = 0
    for prefix in registers:
        members = [name for name, cell in cells.items()
                   if cell.type == "TRELLIS_FF" and name.startswith(prefix + "_TRELLIS_FF_Q")
                   and region_of(cell) == region]
        if not members:
            print(f"bus_sites: ERROR: no flip-flop of {prefix} in region {region}", flush=True)
            raise SystemExit(1)
        controls = {(net_name(cells[n], "CLK"), net_name(cells[n], "LSR"), net_name(cells[n], "CE"),
                     str(cells[n].params["SRMODE"]) if "SRMODE" in cells[n].params else "") for n in members}
        if len(controls) != 1:
            print(f"bus_sites: ERROR: {prefix} has {len(controls)} control sets", flush=True)
            raise SystemExit(1)
        members.sort(key=bit)
        traced = sum(1 for name in members if name in order)
        sites = []
        while len(sites) < len(members):
            if cursor >= len(tiles):
                print(f"bus_sites: ERROR: region {region} has no room for {prefix}", flush=True)
                raise SystemExit(1)
            sites += [bel for _, bel in ff_sites[tiles[cursor]]]
            cursor += 1
        for name, bel in zip(members, sites):
            cells[name].setAttr("BEL", bel)
        placed_total += len(members)
        print(f"bus_sites: {prefix}: {len(members)} flip-flops ({traced} in the order of the crossing's first "
              f"register) in region {region} up to tile {tiles[cursor - 1]}", flush=True)
print(f"bus_sites: {placed_total} flip-flops on fixed sites", flush=True)
