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
#
# The crossings come from the plan's list of crossings. Those with both clock domains tied to a region by the
# plan get their sites here. Any other crossing of the netlist, listed or not, that moves more than WIDE bits
# between two regions stops nextpnr unless it is left to the placer below with its reason, so that a new wide
# crossing cannot go unplaced without notice. python3 flow/bus_sites.py --self-test checks these rules on
# small netlists without nextpnr.
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import floorplan_regions as plan

WIDE = 64

# wide crossings whose sys side follows its cells into the top or the bottom band, neither of which is one
# rectangle to fill from an edge. Every seed of release 1.2 (a1261c9) placed them without fixed sites.
PLACER = {
    "sys_configuration.": "sys side with its loads in the bottom band, placed by the placer at release 1.2",
    "sys_status.": "sys side with its drivers in the bottom band, placed by the placer at release 1.2",
    "power_status.": "sys side with its drivers in the top band, placed by the placer at release 1.2",
}

# data registers of handshake_sync and snapshot_sync, in the order of the data path
PIPELINE = ["transfer.held", "held", "transfer.destination_data", "destination_data"]
FLIP_FLOP = re.compile(r"^(.*)_TRELLIS_FF_Q(?:_(\d+))?$")


class SiteError(Exception):
    pass


def region_of(cell):
    return str(cell.attrs["FLOORPLAN_REGION"]) if "FLOORPLAN_REGION" in cell.attrs else None


def net_name(cell, port):
    ports = cell.ports
    if port not in ports or ports[port].net is None:
        return None
    return ports[port].net.name


def suffix(name):
    # Yosys names the flip-flops of a register prefix_TRELLIS_FF_Q, prefix_TRELLIS_FF_Q_1, ...
    match = FLIP_FLOP.match(name)
    return int(match.group(2) or 0) if match else 0


def registers_of(cells):
    registers = collections.defaultdict(list)
    for name, cell in cells.items():
        match = FLIP_FLOP.match(name)
        if match and cell.type == "TRELLIS_FF":
            registers[match.group(1)].append(name)
    return registers


def crossings_of(registers, listed):
    """Every handshake_sync or snapshot_sync instance with a held and a destination register: the listed
    ones in the plan's order, then the others by name."""
    found = {}
    for register in sorted(registers):
        for stage in PIPELINE[:2]:
            if register.endswith("." + stage):
                instance = register[:-len(stage)]
                stages = [instance + step for step in PIPELINE if instance + step in registers]
                if any(step.endswith("destination_data") for step in stages):
                    found[instance] = stages
                break
    order = list(listed) + sorted(set(found) - set(listed))
    return {instance: found[instance] for instance in order if instance in found}


def majority(cells, names):
    votes = collections.Counter(region_of(cells[name]) for name in names)
    return votes.most_common(1)[0][0]


def rectangle(region):
    rectangles = plan.REGIONS.get(region, [])
    if len(rectangles) != 1:
        raise SiteError(f"region {region} is not one rectangle of the plan")
    return rectangles[0]


def facing_edges(source, destination):
    source_left, _, source_right, _ = rectangle(source)
    destination_left, _, destination_right, _ = rectangle(destination)
    if source_right < destination_left:
        return "right", "left"
    if destination_right < source_left:
        return "left", "right"
    raise SiteError(f"regions {source} and {destination} do not lie side by side")


def plan_blocks(cells, registers, crossings, placer):
    """The registers of each region in the order they fill it from its edge, the roots whose bit order the
    other registers follow, and notes on the wide crossings left to the placer."""
    blocks = {}
    roots = []
    notes = []
    found = crossings_of(registers, crossings)
    for instance, stages in found.items():
        width = len(registers[stages[0]])
        source = majority(cells, registers[stages[0]])
        destination = majority(cells, registers[stages[-1]])
        if width <= WIDE or source == destination:
            continue
        domains = crossings.get(instance, ())
        if domains and all(domain in plan.DOMAIN_REGION for domain in domains):
            edges = facing_edges(source, destination)
            roots.append(stages[0])
            for stage in stages:
                side = source if stage.endswith("held") else destination
                edge = edges[0] if side == source else edges[1]
                if blocks.setdefault(side, (edge, []))[0] != edge:
                    raise SiteError(f"region {side} would be filled from its {blocks[side][0]} and its {edge} edge")
                blocks[side][1].append(stage)
        elif instance in placer:
            notes.append(f"{instance[:-1]}: {width} bits from region {source} to region {destination}, left to "
                         f"the placer ({placer[instance]})")
        else:
            raise SiteError(f"the crossing {instance[:-1]} moves {width} bits from region {source} to region "
                            f"{destination} and has no fixed sites. Tie both its clock domains to regions in "
                            f"flow/floorplan_regions.py, or leave it to the placer in flow/bus_sites.py with a reason")
    stale = sorted(set(placer) - set(found))
    if stale:
        raise SiteError(f"the crossings {', '.join(stale)} left to the placer are not in the netlist")
    return blocks, roots, notes


def bit_order(cells, registers, roots, prefixes):
    order = {}
    for root in roots:
        for index, name in enumerate(sorted(registers[root], key=suffix)):
            order[name] = (root, index)

    def source_register(name):
        # the flip-flop that feeds this one's data input, directly or through one logic cell. The packer moves
        # the data of a flip-flop without its own logic cell from DI to M
        cell = cells[name]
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
                    and net.driver.cell.name != name and any(net.driver.cell.name.startswith(p) for p in prefixes):
                candidates.append(net.driver.cell.name)
        return candidates[0] if len(candidates) == 1 else None

    # later registers take the position of the register that feeds them, as far as it can be traced
    for _ in range(3):
        for prefix in prefixes:
            for name in registers[prefix]:
                if name not in order:
                    source = source_register(name)
                    if source in order:
                        order[name] = order[source]
    return order


def place(cells, ff_sites, crossings=None, placer=None):
    crossings = plan.CROSSINGS if crossings is None else crossings
    placer = PLACER if placer is None else placer
    registers = registers_of(cells)
    blocks, roots, messages = plan_blocks(cells, registers, crossings, placer)
    prefixes = [prefix for _, members in blocks.values() for prefix in members]
    order = bit_order(cells, registers, roots, prefixes)

    placed_total = 0
    for region, (edge, members_of_region) in blocks.items():
        x0, y0, x1, y1 = rectangle(region)
        columns = list(range(x1, x0 - 1, -1)) if edge == "right" else list(range(x0, x1 + 1))
        rows = [y for y in range(y0, y1 + 1) if y not in plan.HARD_ROWS]
        tiles = [(x, y) for x in columns for y in rows if ff_sites.get((x, y))]
        cursor = 0
        for prefix in members_of_region:
            members = [name for name in registers[prefix] if region_of(cells[name]) == region]
            if not members:
                raise SiteError(f"no flip-flop of {prefix} in region {region}")
            controls = {(net_name(cells[n], "CLK"), net_name(cells[n], "LSR"), net_name(cells[n], "CE"),
                         str(cells[n].params["SRMODE"]) if "SRMODE" in cells[n].params else "") for n in members}
            if len(controls) != 1:
                raise SiteError(f"{prefix} has {len(controls)} control sets")
            members.sort(key=lambda name: order.get(name, ("~", suffix(name))))
            traced = sum(1 for name in members if name in order)
            sites = []
            while len(sites) < len(members):
                if cursor >= len(tiles):
                    raise SiteError(f"region {region} has no room for {prefix}")
                sites += [bel for _, bel in ff_sites[tiles[cursor]]]
                cursor += 1
            for name, bel in zip(members, sites):
                cells[name].setAttr("BEL", bel)
            placed_total += len(members)
            messages.append(f"{prefix}: {len(members)} flip-flops ({traced} in the order of the crossing's first "
                            f"register) in region {region} up to tile {tiles[cursor - 1]}")
    messages.append(f"{placed_total} flip-flops on fixed sites")

    # nextpnr finds two cells on one fixed site only when the placer binds them, so they are named here
    owners = {}
    for name, cell in cells.items():
        if "BEL" in cell.attrs:
            bel = str(cell.attrs["BEL"])
            if bel in owners:
                raise SiteError(f"{owners[bel]} and {name} have the same fixed site {bel}")
            owners[bel] = name
    return messages


# self-test on small netlists

class Reference:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, name, driver):
        self.name = name
        self.driver = Reference(driver)


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, region, clock, reset, data=None):
        self.name = name
        self.type = "TRELLIS_FF"
        self.attrs = {"FLOORPLAN_REGION": region}
        self.params = {"SRMODE": "ASYNC"}
        self.ports = {"CLK": Port(Net(clock, None)), "LSR": Port(Net(reset, None))}
        if data is not None:
            self.ports["M"] = Port(Net(data.name + "$q", data))

    def setAttr(self, key, value):
        self.attrs[key] = value


def add_crossing(cells, instance, width, source, destination, snapshot=True):
    middle = "transfer." if snapshot else ""
    stages = [(middle + "held", source), (middle + "destination_data", destination)]
    if snapshot:
        stages.append(("destination_data", destination))
    for index in range(width):
        previous = None
        for stage, region in stages:
            name = f"{instance}{stage}_TRELLIS_FF_Q" + (f"_{index}" if index else "")
            cells[name] = Cell(name, region, f"{region}_clock", f"{instance}{region}_reset", previous)
            previous = cells[name]


def test_sites():
    sites = {}
    for x in range(2, 125):
        for y in range(2, 94):
            if y not in plan.HARD_ROWS:
                sites[(x, y)] = [(z, f"X{x}/Y{y}/FF{z}") for z in range(8)]
    return sites


def self_test():
    sites = test_sites()
    results = []

    def case(name, check):
        try:
            problem = check()
        except SiteError as error:
            problem = f"stopped: {error}"
        except Exception as error:
            problem = f"{type(error).__name__}: {error}"
        results.append(problem is None)
        print(("PASS " if problem is None else "FAIL ") + name + ("" if problem is None else f": {problem}"))

    def shell():
        cells = {}
        add_crossing(cells, "conv_configuration.", 223, "control", "timer")
        add_crossing(cells, "conv_status.", 176, "timer", "control")
        add_crossing(cells, "sys_configuration.", 182, "control", "top")
        add_crossing(cells, "sys_status.", 194, "top", "control")
        add_crossing(cells, "power_status.", 144, "chain0_rx", "control")
        add_crossing(cells, "slot_event_crossing.", 25, "timer", "top", snapshot=False)
        return cells

    def location(cell):
        x, y, _ = cell.attrs["BEL"].split("/")
        return int(x[1:]), int(y[1:])

    CONTROL_EDGE, TIMER_EDGE = plan.SHELL["control"][0][0], plan.SHELL["timer"][0][2]

    def shell_placed():
        cells = shell()
        place(cells, sites)
        fixed = [c for c in cells.values() if "BEL" in c.attrs]
        if len(fixed) != 3 * 223 + 3 * 176:
            return f"{len(fixed)} flip-flops on fixed sites, expected {3 * 223 + 3 * 176}"
        if any(c.name.startswith(("sys_", "power_", "slot_")) for c in fixed):
            return "a crossing left to the placer got fixed sites"
        for index in range(223):
            end = f"_TRELLIS_FF_Q" + (f"_{index}" if index else "")
            held = location(cells["conv_configuration.transfer.held" + end])
            arrived = location(cells["conv_configuration.transfer.destination_data" + end])
            if held[0] - CONTROL_EDGE != TIMER_EDGE - arrived[0] or held[1] != arrived[1]:
                return f"bit {index} of conv_configuration lies at {held} and {arrived}"
        return None

    def stops(cells, crossings=None, placer=None, expected=""):
        try:
            place(cells, sites, crossings, placer)
        except SiteError as error:
            print(f"  stopped as expected: {error}")
            return None if expected in str(error) else f"stopped for another reason: {error}"
        return "not stopped"

    def planted_wide():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 96, "control", "top")
        return stops(cells, expected="gain_configuration moves 96 bits")

    def planted_narrow():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 48, "control", "top")
        place(cells, sites)
        return None

    def boundary():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 64, "control", "top")
        place(cells, sites)
        add_crossing(cells, "gain_configuration.", 65, "control", "top")
        return stops(cells, expected="gain_configuration moves 65 bits")

    def planted_same_region():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 96, "top", "top")
        place(cells, sites)
        return None

    def planted_listed():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 96, "control", "timer")
        place(cells, sites, dict(plan.CROSSINGS, **{"gain_configuration.": ("ctl", "conv")}))
        held = location(cells["gain_configuration.transfer.held_TRELLIS_FF_Q"])
        arrived = location(cells["gain_configuration.destination_data_TRELLIS_FF_Q"])
        if held[0] <= CONTROL_EDGE or arrived[0] >= TIMER_EDGE:
            return f"the added crossing starts at {held} and {arrived}, not inside the shell's crossings"
        return None

    def stale_entry():
        cells = shell()
        return stops(cells, placer=dict(PLACER, **{"old_status.": "gone"}), expected="old_status.")

    def crowded():
        cells = shell()
        add_crossing(cells, "gain_configuration.", 2000, "control", "timer")
        return stops(cells, dict(plan.CROSSINGS, **{"gain_configuration.": ("ctl", "conv")}),
                     expected="has no room")

    def shared_site():
        cells = shell()
        for name in ("planted_first", "planted_second"):
            cells[name] = Cell(name, "slots", "conv_clock", "slots_reset")
            cells[name].setAttr("BEL", "X8/Y47/FF0")
        return stops(cells, expected="the same fixed site X8/Y47/FF0")

    case("the shell's crossings: the control and timer crossings placed bit beside bit, the others left", shell_placed)
    case("a planted wide crossing without sites stops the placement", planted_wide)
    case("a narrow crossing between two regions passes", planted_narrow)
    case("a crossing of 64 bits between two regions passes and one of 65 stops", boundary)
    case("a wide crossing inside one region passes", planted_same_region)
    case("a wide crossing added to the plan between control and timer gets sites", planted_listed)
    case("a crossing left to the placer that is not in the netlist stops the placement", stale_entry)
    case("a crossing too wide for its region stops the placement", crowded)
    case("two cells on one fixed site stop the placement", shared_site)
    passed = sum(results)
    print(f"bus_sites: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if "ctx" in globals():
    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    ff_sites = collections.defaultdict(list)
    for bel in ctx.getBels():
        if ctx.getBelType(bel) == "TRELLIS_FF":
            location = ctx.getBelLocation(bel)
            ff_sites[(location.x, location.y)].append((location.z, bel))
    for tile in ff_sites:
        ff_sites[tile].sort()
    try:
        for message in place(cells, ff_sites):
            print(f"bus_sites: {message}", flush=True)
    except SiteError as error:
        print(f"bus_sites: ERROR: {error}", flush=True)
        raise SystemExit(1)
elif __name__ == "__main__":
    if sys.argv[1:] != ["--self-test"]:
        sys.exit("usage: python3 flow/bus_sites.py --self-test (the placement runs inside nextpnr)")
    sys.exit(self_test())
