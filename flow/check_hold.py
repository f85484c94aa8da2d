#!/usr/bin/env python3
"""Hold check of a design routed by nextpnr-ecp5, from its routed netlist and its sdf."""
import fnmatch
import heapq
import json
import os
import re
import sys
from collections import defaultdict

import floorplan_regions

# corners are the min and max columns of the sdf triples
FAST, SLOW = 0, 2
CORNERS = ((FAST, "fast"), (SLOW, "slow"))

# cell types by role
REGISTER_TYPES = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC"}
COMBINATIONAL_TYPES = {"TRELLIS_COMB", "TRELLIS_RAMW"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}

# a cell type in none of these lists stops the check, so a new primitive cannot pass unseen
EXCLUDED_TYPES = {
    "TRELLIS_IO": "pad buffer; pad-to-register timing belongs to the interface budgets",
    "DELAYF": "input delay line between pad and i/o register; part of the interface budgets",
    "DELAYG": "input delay line between pad and i/o register; part of the interface budgets",
    "EHXPLLL": "clock source; its outputs are the roots of the clock trees",
    "CLKDIVF": "clock divider; its output is the root of a clock tree",
    "DCCA": "global clock buffer; its delay is part of the clock arrival",
    "ECLKSYNCB": "edge clock buffer; its delay is part of the clock arrival",
    "TRELLIS_ECLKBUF": "edge clock buffer; its delay is part of the clock arrival",
}

# i/o cell pins on the pad side, whose timing belongs to the interface budgets rather than to the fabric
EXCLUDED_PINS = {}
for iologic in ("IOLOGIC", "SIOLOGIC"):
    EXCLUDED_PINS[(iologic, "PADDI")] = "pad data into the i/o register; part of the interface budgets"
    EXCLUDED_PINS[(iologic, "IOLDO")] = "i/o register output to the pad; part of the interface budgets"
    EXCLUDED_PINS[(iologic, "IOLTO")] = "i/o tristate register output to the pad; part of the interface budgets"

# write port of a distributed ram: each output copies one input
RAMW_INPUTS = {"WADO3": "A0", "WADO2": "C0", "WADO1": "B0", "WADO0": "D0",
               "WDO3": "B1", "WDO2": "D1", "WDO1": "A1", "WDO0": "C1"}

CLOCK_PIN_NAMES = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK"}

# assumed clock skew and early derate of the hold table (Clocks and resets, Hold). The SDF gives every
# load of a global clock the same delay, so these stand in for the primary clock network. Two registers
# in one quadrant and one tap column share the tree down to the tap, every other pair gets the
# device-wide figure.
SKEW_SAME_TAP = 150.0
SKEW_DEVICE = 300.0
DERATE = 0.10
CLOCK_TREE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/globals.json"

# a skewed search stops this far above the latest required time; anything later passes by more
SKEW_SEARCH_MARGIN = 1000.0

CROSSINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.csv")
SHOWN_UNEXPLAINED = 20


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    cell, _, port = unescape(text).rpartition("/")
    if not cell or not port:
        raise InputError(f"pin '{text}' has no cell/port form")
    return cell, port


# sdf reader

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TRIPLE = rf"\(({NUMBER}):({NUMBER}):({NUMBER})\)"
NAME = r"(?:\\.|[^\s()\\])+"
SDF_LINES = [
    ("open", re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")),
    ("header", re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ("divider", re.compile(r"\(DIVIDER (\S)\)$")),
    ("timescale", re.compile(r"\(TIMESCALE (\S+)\)$")),
    ("celltype", re.compile(r'\(CELLTYPE "([^"]*)"\)$')),
    ("instance", re.compile(rf"\(INSTANCE ?({NAME})?\)$")),
    ("interconnect", re.compile(rf"\(INTERCONNECT ({NAME}) ({NAME}) {TRIPLE} {TRIPLE}\)$")),
    ("iopath", re.compile(rf"\(IOPATH ({NAME}) ({NAME}) {TRIPLE} {TRIPLE}\)$")),
    ("port", re.compile(rf"\(PORT ({NAME}) {TRIPLE} {TRIPLE}\)$")),
    ("setuphold", re.compile(rf"\(SETUPHOLD \((?:posedge|negedge) ({NAME})\) \((posedge|negedge) ({NAME})\) "
                             rf"{TRIPLE} {TRIPLE}\)$")),
    ("width", re.compile(rf"\((?:PERIOD|WIDTH) \((?:posedge|negedge) ({NAME})\) {TRIPLE}\)$")),
    ("close", re.compile(r"\)$")),
]


def triples(groups):
    return tuple(float(value) for value in groups)


class SdfCell:
    __slots__ = ("type", "arcs", "checks", "setups")

    def __init__(self, cell_type):
        self.type = cell_type
        self.arcs = {}
        self.checks = {}
        self.setups = {}


def read_sdf(path):
    cells = {}
    interconnect = {}
    depth = 0
    closed = False
    current = None
    cell_type = None
    with open(path) as sdf:
        for number, raw in enumerate(sdf, 1):
            line = raw.strip()
            if not line:
                continue
            if closed:
                raise InputError(f"{path}:{number}: text after the end of the delay file")
            for kind, pattern in SDF_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                raise InputError(f"{path}:{number}: cannot parse '{line[:120]}'")

            if kind == "open":
                if (match.group(1) == "DELAYFILE") != (depth == 0):
                    raise InputError(f"{path}:{number}: '{line}' at nesting depth {depth}")
                depth += 1
                if match.group(1) == "CELL":
                    current, cell_type = None, None
            elif kind == "close":
                depth -= 1
                if depth < 0:
                    raise InputError(f"{path}:{number}: unbalanced parenthesis")
                closed = depth == 0
            elif kind == "divider" and match.group(1) != "/":
                raise InputError(f"{path}:{number}: divider '{match.group(1)}' is not supported")
            elif kind == "timescale" and match.group(1) != "1ps":
                raise InputError(f"{path}:{number}: timescale {match.group(1)} is not supported")
            elif kind == "celltype":
                cell_type = match.group(1)
            elif kind == "instance":
                if cell_type is None:
                    raise InputError(f"{path}:{number}: INSTANCE before CELLTYPE")
                if match.group(1):
                    name = unescape(match.group(1))
                    if name in cells:
                        raise InputError(f"{path}:{number}: cell {name} appears twice")
                    current = cells[name] = SdfCell(cell_type)
            elif kind == "interconnect":
                key = split_pin(match.group(1)) + split_pin(match.group(2))
                interconnect[key] = triples(match.groups()[2:])
            elif kind == "iopath":
                if current is None:
                    raise InputError(f"{path}:{number}: IOPATH outside a cell")
                current.arcs[(unescape(match.group(1)), unescape(match.group(2)))] = triples(match.groups()[2:])
            elif kind == "setuphold":
                if current is None:
                    raise InputError(f"{path}:{number}: SETUPHOLD outside a cell")
                port, edge, clock = unescape(match.group(1)), match.group(2), unescape(match.group(3))
                values = triples(match.groups()[3:])
                setup, hold = values[:3], values[3:]
                known = current.checks.get((port, clock, edge))
                if known:
                    hold = tuple(max(a, b) for a, b in zip(known, hold))
                current.checks[(port, clock, edge)] = hold
                known = current.setups.get((port, clock, edge))
                if known:
                    setup = tuple(max(a, b) for a, b in zip(known, setup))
                current.setups[(port, clock, edge)] = setup
    if depth != 0 or not closed:
        raise InputError(f"{path}: ends inside an open block (truncated file?)")
    if not interconnect:
        raise InputError(f"{path}: no INTERCONNECT entries")
    return cells, interconnect


def early(delay, corner):
    return min(delay[corner], delay[3 + corner])


def late(delay, corner):
    return max(delay[corner], delay[3 + corner])


# netlist reader

class Cell:
    __slots__ = ("name", "type", "parameters", "directions", "connections", "sources", "location")


class Net:
    __slots__ = ("name", "names", "rank", "driver", "users", "attributes")

    def __init__(self):
        self.name = None
        self.names = []
        self.rank = None
        self.driver = None
        self.users = []
        self.attributes = {}


def read_netlist(path):
    try:
        with open(path) as handle:
            document = json.load(handle)
    except ValueError as error:
        raise InputError(f"{path}: not valid json ({error})")
    modules = document.get("modules") or {}
    tops = [module for module in modules.values() if "top" in module.get("attributes", {})]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {len(tops)}")
    module = tops[0]
    if "route" not in module.get("settings", {}):
        raise InputError(f"{path}: the netlist has not been routed")

    nets = defaultdict(Net)
    for name, entry in module.get("netnames", {}).items():
        for bit in entry["bits"]:
            if isinstance(bit, str):
                continue
            net = nets[bit]
            net.names.append(name)
            rank = (entry.get("hide_name", 0), name.count("."), len(name), name)
            if net.rank is None or rank < net.rank:
                net.name, net.rank = name, rank
            net.attributes.update(entry.get("attributes", {}))

    cells = {}
    for name, entry in module["cells"].items():
        cell = Cell()
        cell.name = name
        cell.type = entry["type"]
        cell.parameters = entry.get("parameters", {})
        cell.directions = entry.get("port_directions", {})
        cell.sources = [re.sub(r"^.*?(?=rtl/)", "", part)
                        for part in entry.get("attributes", {}).get("src", "").split("|") if part]
        bel = re.match(r"X(\d+)/Y(\d+)/", entry.get("attributes", {}).get("NEXTPNR_BEL", ""))
        cell.location = (int(bel.group(1)), int(bel.group(2))) if bel else None
        cell.connections = {}
        for port, bits in entry.get("connections", {}).items():
            if len(bits) > 1:
                raise InputError(f"{path}: port {name}/{port} has {len(bits)} bits")
            if not bits or isinstance(bits[0], str):
                continue
            cell.connections[port] = bits[0]
            net = nets[bits[0]]
            if cell.directions.get(port) == "output":
                if net.driver is not None:
                    raise InputError(f"{path}: net {net.name} has two drivers")
                net.driver = (name, port)
            else:
                net.users.append((name, port))
        cells[name] = cell
    return cells, dict(nets)


# units, regions and clock tree positions of placed cells

# a unit is the instance path of a cell cut after two levels, or after three inside these
DEEPER_UNITS = ("uplink.buffer",)


def unit_of(cell_name):
    scope = []
    for part in cell_name.split(".")[:-1]:
        # yosys splits a memory into numbered cells (entry.0.7) and marks its own cells with $
        if "$" in part or part.isdigit():
            break
        scope.append(part)
    depth = 3 if ".".join(scope[:2]) in DEEPER_UNITS else 2
    return ".".join(scope[:depth]) or "qru_top"


def read_regions(folder):
    """Regions in force for a run: its regions.json, or else the shell and DSP regions without stripes."""
    path = os.path.join(folder, "regions.json")
    if not os.path.exists(path):
        return dict(floorplan_regions.REGIONS), "shell and DSP regions (the run has no regions.json)"
    try:
        with open(path) as handle:
            record = json.load(handle)
        regions = {name: [tuple(rectangle) for rectangle in rectangles]
                   for name, rectangles in record["regions"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: cannot read the regions ({error})")
    return regions, path


def region_at(regions, location):
    if location is None:
        return "unplaced"
    # a chain stripe lies inside the DSP region and names the place more closely
    for name in sorted(regions, key=lambda name: not name.startswith("chain")):
        if floorplan_regions.contains(regions[name], *location):
            return name
    return "outside"


def read_clock_tree(path=CLOCK_TREE):
    try:
        with open(path) as handle:
            tree = json.load(handle)
        quadrants = {name: (entry["x0"], entry["y0"], entry["x1"], entry["y1"])
                     for name, entry in tree["quadrants"].items()}
        taps = {name: (entry["lx0"], entry["rx1"]) for name, entry in tree["taps"].items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: cannot read the clock tree ({error})")
    if not quadrants or not taps:
        raise InputError(f"{path}: no quadrants or tap columns")
    return quadrants, taps


def tree_position(tree, location):
    """(quadrant, tap column) of a placed cell, or None where that is not known."""
    if location is None:
        return None
    quadrants, taps = tree
    x, y = location
    quadrant = [name for name, (x0, y0, x1, y1) in quadrants.items() if x0 <= x <= x1 and y0 <= y <= y1]
    tap = [name for name, (x0, x1) in taps.items() if x0 <= x <= x1]
    if len(quadrant) != 1 or len(tap) != 1:
        return None
    return quadrant[0], tap[0]


def assumed_skew(launch_position, capture_position):
    if launch_position is not None and launch_position == capture_position:
        return SKEW_SAME_TAP
    return SKEW_DEVICE


# routed design: netlist connectivity with the sdf delays on it

class Design:
    def __init__(self, netlist_path, sdf_path):
        self.cells, self.nets = read_netlist(netlist_path)
        self.timing, self.interconnect = read_sdf(sdf_path)
        self.check_consistency()
        self.clock_ports = {name: self.find_clock_ports(cell) for name, cell in self.cells.items()}
        self.clock_cache = {}

    def check_consistency(self):
        problems = []
        for name, cell in self.cells.items():
            timing = self.timing.get(name)
            if timing is None:
                problems.append(f"cell {name} ({cell.type}) is missing from the sdf")
            elif timing.type != cell.type:
                problems.append(f"cell {name} is {cell.type} in the netlist and {timing.type} in the sdf")
        for name in self.timing.keys() - self.cells.keys():
            problems.append(f"sdf cell {name} is not in the netlist")
        connections = set()
        for net in self.nets.values():
            if net.driver is None:
                continue
            for user in net.users:
                key = net.driver + user
                connections.add(key)
                if key not in self.interconnect:
                    problems.append(f"no routed delay for {'/'.join(net.driver)} -> {'/'.join(user)}")
        for key in self.interconnect.keys() - connections:
            problems.append(f"sdf connection {key[0]}/{key[1]} -> {key[2]}/{key[3]} is not in the netlist")
        if problems:
            shown = "\n  ".join(problems[:20])
            raise InputError(f"netlist and sdf disagree in {len(problems)} places:\n  {shown}")

    def find_clock_ports(self, cell):
        timing = self.timing[cell.name]
        ports = {clock for (_, clock, _) in timing.checks}
        ports |= {port for port in cell.connections if port in CLOCK_PIN_NAMES and cell.type in REGISTER_TYPES}
        if cell.type == "TRELLIS_COMB" and "WCK" in cell.connections:
            ports.add("WCK")
        return ports

    def driver(self, cell, port):
        bit = self.cells[cell].connections.get(port)
        if bit is None:
            return None
        return self.nets[bit].driver

    def is_constant(self, cell, port):
        driver = self.driver(cell, port)
        return driver is None or self.is_constant_cell(driver[0])

    def is_tied(self, cell, port):
        """Constant, directly or through the write port of a distributed ram, which copies one input."""
        if self.is_constant(cell, port):
            return True
        driver = self.driver(cell, port)
        if self.cells[driver[0]].type == "TRELLIS_RAMW" and driver[1] in RAMW_INPUTS:
            return self.is_constant(driver[0], RAMW_INPUTS[driver[1]])
        return False

    def is_constant_cell(self, name):
        # nextpnr drives constants from lut cells without inputs ($PACKER_GND, $PACKER_VCC)
        cell = self.cells[name]
        return cell.type == "TRELLIS_COMB" and not any(
            cell.directions.get(port) == "input" for port in cell.connections)

    def net_of(self, cell, port):
        bit = self.cells[cell].connections.get(port)
        return None if bit is None else self.nets[bit]

    def clock(self, cell, port):
        """Root of the clock tree at a clock pin, with the arrival there as (early, late) per corner."""
        key = (cell, port)
        if key in self.clock_cache:
            return self.clock_cache[key]
        driver = self.driver(cell, port)
        result = None
        if driver is not None and not self.is_constant_cell(driver[0]):
            wire = self.interconnect[driver + key]
            here = {corner: (early(wire, corner), late(wire, corner)) for corner, _ in CORNERS}
            buffer = CLOCK_BUFFERS.get(self.cells[driver[0]].type)
            if buffer and driver[1] == buffer[1]:
                upstream = self.clock(driver[0], buffer[0])
                if upstream is not None:
                    arc = self.timing[driver[0]].arcs.get(buffer)
                    root, before = upstream
                    for corner, _ in CORNERS:
                        through = (early(arc, corner), late(arc, corner)) if arc else (0.0, 0.0)
                        here[corner] = tuple(a + b + c for a, b, c in zip(before[corner], through, here[corner]))
                    result = (root, here)
            else:
                result = (driver, here)
        self.clock_cache[key] = result
        return result

    def clock_name(self, root):
        net = self.net_of(*root)
        return net.name if net is not None else "/".join(root)

    def clock_edge(self, cell, clock_port):
        for (_, clock, edge) in self.timing[cell].checks:
            if clock == clock_port:
                return edge
        mux = self.cells[cell].parameters.get(clock_port + "MUX", "")
        return "negedge" if mux.strip() == "INV" else "posedge"


def build_graph(design):
    """Pin graph for the data paths: wires and combinational cell arcs, with early delays per corner."""
    fanout = defaultdict(list)
    for net in design.nets.values():
        if net.driver is None:
            continue
        for user in net.users:
            wire = design.interconnect[net.driver + user]
            fanout[net.driver].append((user, early(wire, FAST), early(wire, SLOW)))
    for name, timing in design.timing.items():
        clocks = design.clock_ports.get(name, ())
        for (source, sink), arc in timing.arcs.items():
            if source in clocks:
                continue
            fanout[(name, source)].append(((name, sink), early(arc, FAST), early(arc, SLOW)))
    return fanout


def launches(design):
    """Register outputs: (output pin, clock root, edge, early clock arrival and clock-to-out per corner)."""
    found = []
    for name, timing in design.timing.items():
        clocks = design.clock_ports.get(name, ())
        for (source, sink), arc in timing.arcs.items():
            if source not in clocks:
                continue
            clock = design.clock(name, source)
            if clock is None:
                continue
            root, arrival = clock
            clock_at = {corner: arrival[corner][0] for corner, _ in CORNERS}
            out = {corner: early(arc, corner) for corner, _ in CORNERS}
            found.append(((name, sink), root, design.clock_edge(name, source), clock_at, out))
    return found


def endpoints(design):
    """Register inputs with a hold check: (pin, clock pin, edge, hold per corner), and the count of tied ones."""
    found = []
    tied = 0
    for name, timing in design.timing.items():
        for (port, clock_port, edge), hold in timing.checks.items():
            if design.is_constant(name, port):
                continue
            # unused data bits of a distributed ram reach it as constants through its write port cell
            if design.is_tied(name, port):
                tied += 1
                continue
            found.append(((name, port), clock_port, edge, hold))
    return found, tied


def earliest_arrivals(fanout, sources, corner, scale=1.0, limit=float("inf")):
    index = 1 if corner == FAST else 2
    arrival = {}
    previous = {}
    heap = []
    for pin, at in sources:
        if at < arrival.get(pin, float("inf")):
            arrival[pin] = at
            previous[pin] = None
            heapq.heappush(heap, (at, pin))
    while heap:
        at, pin = heapq.heappop(heap)
        if at > arrival[pin]:
            continue
        for edge in fanout.get(pin, ()):
            target = edge[0]
            reach = at + scale * edge[index]
            if reach < arrival.get(target, float("inf")) and reach <= limit:
                arrival[target] = reach
                previous[target] = pin
                heapq.heappush(heap, (reach, target))
    return arrival, previous


def path_start(previous, pin):
    steps = 0
    while previous.get(pin) is not None:
        pin = previous[pin]
        steps += 1
    return pin, steps


def untimed_cells(design):
    """Cells and pins that the analysis cannot time, and the excluded ones with their reasons."""
    untimed = defaultdict(set)
    excluded = defaultdict(int)
    for name, cell in design.cells.items():
        if design.is_constant_cell(name):
            continue
        if cell.type in EXCLUDED_TYPES:
            excluded[(cell.type, EXCLUDED_TYPES[cell.type])] += 1
            continue
        if cell.type not in REGISTER_TYPES | COMBINATIONAL_TYPES:
            untimed[(cell.type, "cell type")].add(name)
            continue
        timing = design.timing[name]
        clocks = design.clock_ports[name]
        checked = {port for (port, _, _) in timing.checks}
        sources = {source for (source, _) in timing.arcs}
        sinks = {sink for (_, sink) in timing.arcs}
        used = any(cell.directions.get(port) == "output" and design.nets[bit].users
                   for port, bit in cell.connections.items())
        for port, bit in cell.connections.items():
            net = design.nets[bit]
            direction = cell.directions.get(port)
            if direction == "output":
                if cell.type == "TRELLIS_RAMW" and design.is_constant(name, RAMW_INPUTS.get(port, "")):
                    continue
                if net.users and port not in sinks:
                    reason = EXCLUDED_PINS.get((cell.type, port))
                    if reason:
                        excluded[(f"{cell.type}/{port}", reason)] += 1
                    else:
                        untimed[(cell.type, port)].add(name)
            elif port not in clocks and port not in checked and port not in sources:
                # a carry cell at the end of a chain has a connected input and no used output
                if design.is_constant(name, port) or (cell.type in COMBINATIONAL_TYPES and not used):
                    continue
                reason = EXCLUDED_PINS.get((cell.type, port))
                if reason:
                    excluded[(f"{cell.type}/{port}", reason)] += 1
                else:
                    untimed[(cell.type, port)].add(name)
    return untimed, excluded


def analyse(design, tree):
    fanout = build_graph(design)
    positions = {name: tree_position(tree, cell.location) for name, cell in design.cells.items()}
    groups = defaultdict(list)
    for pin, root, edge, clock_at, out in launches(design):
        groups[(root, edge)].append((pin, clock_at, out))

    capture = defaultdict(list)
    unclocked = 0
    found, tied = endpoints(design)
    for pin, clock_port, edge, hold in found:
        clock = design.clock(pin[0], clock_port)
        if clock is None:
            unclocked += 1
            continue
        capture[clock[0]].append((pin, edge, clock[1], hold))

    results = {}
    for root in sorted(capture, key=design.clock_name):
        summary = {"endpoints": 0, "unreached": 0, "violations": 0, "worst": None, "skewed": None,
                   "failures": [], "opposite_edge": 0, "unreached_pins": []}
        summary["spread"] = max(max(clock_at[corner][1] for _, _, clock_at, _ in capture[root])
                                - min(clock_at[corner][0] for _, _, clock_at, _ in capture[root])
                                for corner, _ in CORNERS)
        latest = {corner: max(clock_at[corner][1] + hold[corner] for _, _, clock_at, hold in capture[root])
                  for corner, _ in CORNERS}

        # plain search from every launch, and a derated one from the launches of each part of the clock tree
        searches = {}
        skewed_searches = {}
        launch_clock = {}
        for edge in ("posedge", "negedge"):
            sources = groups.get((root, edge), [])
            parts = defaultdict(list)
            for pin, clock_at, out in sources:
                parts[positions[pin[0]]].append((pin, clock_at, out))
                launch_clock[pin] = clock_at
            for corner, _ in CORNERS:
                searches[(edge, corner)] = earliest_arrivals(
                    fanout, [(pin, clock_at[corner] + out[corner]) for pin, clock_at, out in sources], corner)
                limit = latest[corner] + SKEW_DEVICE + SKEW_SEARCH_MARGIN
                for position, members in parts.items():
                    skewed_searches[(edge, corner, position)] = earliest_arrivals(
                        fanout, [(pin, clock_at[corner] + (1 - DERATE) * out[corner]) for pin, clock_at, out in members],
                        corner, 1 - DERATE, limit)

        for pin, edge, clock_at, hold in capture[root]:
            reached = False
            worst_here = None
            for launch_edge in ("posedge", "negedge"):
                for corner, corner_name in CORNERS:
                    arrival, previous = searches[(launch_edge, corner)]
                    if pin not in arrival:
                        continue
                    reached = True
                    if launch_edge != edge:
                        summary["opposite_edge"] += 1
                    # a half-cycle path is checked as if it were a full-cycle one, which is pessimistic by
                    # half a period because the sdf carries no clock periods
                    required = clock_at[corner][1] + hold[corner]
                    slack = arrival[pin] - required
                    if worst_here is None or slack < worst_here[0]:
                        start, steps = path_start(previous, pin)
                        worst_here = (slack, corner_name, start, pin, arrival[pin], required, steps)
            if not reached:
                summary["unreached"] += 1
                summary["unreached_pins"].append(pin)
                continue
            summary["endpoints"] += 1
            if summary["worst"] is None or worst_here[0] < summary["worst"][0]:
                summary["worst"] = worst_here

            skewed_here = None
            here = positions[pin[0]]
            for (launch_edge, corner, position), (arrival, previous) in skewed_searches.items():
                if pin not in arrival:
                    continue
                required = clock_at[corner][1] + hold[corner]
                skew = assumed_skew(position, here)
                slack = arrival[pin] - required - skew
                if skewed_here is None or slack < skewed_here[0]:
                    start, steps = path_start(previous, pin)
                    data = (arrival[pin] - launch_clock[start][corner]) / (1 - DERATE)
                    skewed_here = (slack, dict(CORNERS)[corner], start, pin, skew, DERATE * data, steps)
            if skewed_here is None:
                continue
            if summary["skewed"] is None or skewed_here[0] < summary["skewed"][0]:
                summary["skewed"] = skewed_here
            if skewed_here[0] < 0:
                summary["violations"] += 1
                summary["failures"].append(skewed_here)
        results[root] = summary
    return results, unclocked, tied


def explain_unreached(design, results, crossings_path):
    """Sort every endpoint that no register of its own clock reaches by what does reach it.

    An endpoint is the load of a listed crossing when every start in its fan-in matches a row of the crossing
    list, as the crossing check matches them, and a pad input when its only starts are pads. Anything else is
    returned as unexplained, with its starts.
    """
    # imported here because the crossing check imports this script
    import check_crossings

    rows = check_crossings.read_crossings(crossings_path)
    analysis = check_crossings.CrossingAnalysis(design)

    def matching_row(source, pin, end):
        for row in rows:
            if ((source.kind == "memory") == (row["mechanism"] == "memory")
                    and fnmatch.fnmatchcase(source.domain, row["source_clock"])
                    and fnmatch.fnmatchcase(analysis.domain(end_root), row["destination_clock"])
                    and any(fnmatch.fnmatchcase(name, row["source_instance"]) for name in analysis.source_names(pin))
                    and any(fnmatch.fnmatchcase(name, row["destination_instance"])
                            for name in analysis.destination_names(end[0]))):
                return row
        return None

    explained = {}
    for end_root, summary in results.items():
        counts = {"crossing": 0, "pad": 0, "neither": 0}
        by_crossing = defaultdict(int)
        unexplained = []
        for end in summary["unreached_pins"]:
            starts = analysis.cone(end)
            names = set()
            pads = unmatched = 0
            for pin in starts:
                source = analysis.sources[pin]
                row = matching_row(source, pin, end)
                if row is not None:
                    names.add(row["crossing"])
                elif source.kind == "pin":
                    pads += 1
                else:
                    unmatched += 1
            if not starts or unmatched:
                counts["neither"] += 1
                unexplained.append((end, sorted(f"{analysis.label(*pin)} ({analysis.sources[pin].domain})"
                                                for pin in starts)))
            elif pads == len(starts):
                counts["pad"] += 1
            else:
                counts["crossing"] += 1
                for name in names:
                    by_crossing[name] += 1
        explained[end_root] = (counts, by_crossing, unexplained)
    return explained


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: check_hold.py routed.json routed.sdf [crossings.csv]", file=sys.stderr)
        return 2
    crossings_path = argv[3] if len(argv) == 4 else CROSSINGS
    try:
        design = Design(argv[1], argv[2])
        tree = read_clock_tree()
        regions, regions_source = read_regions(os.path.dirname(os.path.abspath(argv[1])))
    except (OSError, InputError) as error:
        print(f"check_hold.py: {error}", file=sys.stderr)
        return 2

    results, unclocked, tied = analyse(design, tree)
    untimed, excluded = untimed_cells(design)
    if not results:
        print("check_hold.py: no clock has a hold endpoint", file=sys.stderr)
        return 2
    try:
        explained = explain_unreached(design, results, crossings_path)
    except (OSError, ValueError) as error:
        print(f"check_hold.py: {crossings_path}: {error}", file=sys.stderr)
        return 2
    except Exception as error:
        # the crossing check raises its own copy of InputError when this script runs as __main__
        if type(error).__name__ != "InputError":
            raise
        print(f"check_hold.py: {error}", file=sys.stderr)
        return 2

    passed = failed = 0
    print(f"{'clock':36s} {'endpoints':>9s} {'no path':>8s} {'clock spread':>12s} {'worst slack':>12s} "
          f"{'corner':>6s} {'with skew':>10s} {'violations':>10s}")
    for root, summary in results.items():
        worst, skewed = summary["worst"], summary["skewed"]
        slack = f"{worst[0] / 1000:9.3f} ns" if worst else "-"
        corner = worst[1] if worst else "-"
        margin = f"{skewed[0] / 1000:7.3f} ns" if skewed else "-"
        print(f"{design.clock_name(root):36s} {summary['endpoints']:9d} {summary['unreached']:8d} "
              f"{summary['spread'] / 1000:9.3f} ns {slack:>12s} {corner:>6s} {margin:>10s} "
              f"{summary['violations']:10d}")
        if summary["violations"] or worst is None or skewed is None:
            failed += 1
        else:
            passed += 1

    print()
    print(f"with skew: less {SKEW_SAME_TAP / 1000:.3f} ns of clock skew within one quadrant and tap column, "
          f"{SKEW_DEVICE / 1000:.3f} ns elsewhere, and {DERATE:.0%} of the data path")
    for root, summary in results.items():
        worst = summary["worst"]
        if worst is None:
            continue
        slack, corner, start, end, arrival, required, steps = worst
        print(f"worst {design.clock_name(root)}: {'/'.join(start)} -> {'/'.join(end)}, {steps} steps, "
              f"arrival {arrival / 1000:.3f} ns, required {required / 1000:.3f} ns, {corner} corner")
        if summary["skewed"] is not None:
            slack, corner, start, end, skew, derate, steps = summary["skewed"]
            print(f"  with skew {design.clock_name(root)}: {'/'.join(start)} -> {'/'.join(end)}, {steps} steps, "
                  f"skew {skew / 1000:.3f} ns, derate {derate / 1000:.3f} ns, {corner} corner")
        if summary["opposite_edge"]:
            print(f"  {summary['opposite_edge']} opposite-edge checks were timed as full-cycle paths")

    failures = [(root, failure) for root, summary in results.items() for failure in summary["failures"]]
    if failures:
        print()
        print(f"FAILED with skew ({len(failures)}), regions from {regions_source}:")
        print(f"{'clock':24s} {'slack':>9s} {'without':>9s} {'skew':>6s} {'derate':>6s} {'corner':>6s}  start -> end")
        for root, (slack, corner, start, end, skew, derate, steps) in sorted(failures, key=lambda item: item[1][0]):
            places = []
            for cell in (start[0], end[0]):
                location = design.cells[cell].location
                where = f"X{location[0]}/Y{location[1]}" if location else "unplaced"
                places.append(f"{unit_of(cell)}, {region_at(regions, location)}, {where}")
            print(f"{design.clock_name(root):24s} {slack / 1000:9.3f} {(slack + skew + derate) / 1000:9.3f} "
                  f"{skew / 1000:6.3f} {derate / 1000:6.3f} {corner:>6s}  {'/'.join(start)} -> {'/'.join(end)}")
            print(f"{'':24s} {'':>43s}  ({places[0]}) -> ({places[1]})")

    print()
    print(f"no path: endpoints that no register of their own clock reaches, by what reaches them "
          f"({crossings_path})")
    print(f"{'clock':36s} {'no path':>8s} {'crossing':>9s} {'pad':>6s} {'neither':>8s}")
    unexplained = []
    for root, summary in results.items():
        counts, by_crossing, missing = explained[root]
        print(f"{design.clock_name(root):36s} {summary['unreached']:8d} {counts['crossing']:9d} {counts['pad']:6d} "
              f"{counts['neither']:8d}")
        if by_crossing:
            print(f"{'':36s} " + ", ".join(f"{name} {count}" for name, count in sorted(by_crossing.items())))
        unexplained += [(root, end, starts) for end, starts in missing]
    if unexplained:
        print(f"NEITHER a listed crossing nor a pad input ({len(unexplained)}):")
        for root, end, starts in unexplained[:SHOWN_UNEXPLAINED]:
            print(f"    {design.clock_name(root)}: {'/'.join(end)} from {', '.join(starts) or 'no start'}")
        if len(unexplained) > SHOWN_UNEXPLAINED:
            print(f"    and {len(unexplained) - SHOWN_UNEXPLAINED} more")
        failed += 1
    else:
        print("every endpoint without a path from its own clock is the load of a listed crossing or a pad input")
        passed += 1

    print()
    if tied:
        print(f"{tied} checked pins are tied to a constant through a distributed ram write port and were not timed")
    if unclocked:
        print(f"{unclocked} checked pins have no clock on their clock pin and were not timed")
    for (kind, reason), count in sorted(excluded.items()):
        print(f"excluded: {count} x {kind}: {reason}")
    if untimed:
        for (kind, port), names in sorted(untimed.items()):
            example = sorted(names)[0]
            print(f"UNTIMED: {len(names)} x {kind} {port}, for example {example}")
        failed += 1
    else:
        print("every cell is timed or excluded with a reason")
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
