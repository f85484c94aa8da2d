#!/usr/bin/env python3
"""Check that every connection between floorplan regions leaves a register and enters registers.

usage: check_region_crossings.py [--allow CSV] [--report OUT.md] [--plant] VARIANT=qru.json ...
       check_region_crossings.py --self-test

Exit 0 when nothing is found beyond the allow list, 1 on findings or a stale allow entry, 2 when the
check cannot run.
"""
import argparse
import collections
import csv
import fnmatch
import json
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan

FLOW = os.path.dirname(os.path.abspath(__file__))
ALLOW = os.path.join(FLOW, "region_crossings_allow.csv")
CROSSINGS = os.path.join(FLOW, "crossings.csv")
ALLOW_COLUMNS = ["rule", "net", "source", "destination", "reason"]

BEFORE = "logic before the crossing"
AFTER = "logic after the crossing"
BOTH = "logic on both sides"
RESET = "reset from another region"
RULES = (BOTH, BEFORE, AFTER, RESET)

# I/O, clock and PLL cells are placed by the pin plan, and are judged as one region of their own
PINS = "pins"
FIXED = {"TRELLIS_IO", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "DELAYF", "DELAYG", "EHXPLLL", "CLKDIVF",
         "ECLKSYNCB", "DCCA", "TRELLIS_ECLKBUF"}
FABRIC = {"TRELLIS_FF", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "DP16KD", "PDPW16KD", "MULT18X18D"}
LOGIC = {"LUT4", "CCU2C"}
IGNORED = {"$specify2"}
CLOCK_PORTS = {"CLK", "WCK", "CLKA", "CLKB", "CLKW", "CLKR", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK", "ECLK",
               "ECLKI", "CLKI", "CLKFB"}
RESET_PORTS = {"LSR", "RSTA", "RSTB", "RST", "RST0", "RST1", "RST2", "RST3"}

# yosys names a cell or an anonymous net after a neighbour and appends the path that led there
DERIVED = re.compile(r"_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|DP16KD|PDPW16KD|MULT18X18D)(_|$).*")
BIT = re.compile(r"\[\d+\]$")

# a registered hop between region centres longer than half the die's width (126 columns) is reported
LONG_HOP = 63
SAMPLES = 2


class CheckError(Exception):
    pass


def read_netlist(path):
    """Cells of the flattened netlist, {name: (type, parameters, src, {port: (direction, bits)})}, and the
    names of every bit. A submodule's cells and nets take its instance path, as nextpnr names them, and
    every port of the top module becomes an I/O cell of that name."""
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read netlist {path}: {error}")
    modules = netlist.get("modules", {})
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError(f"{path} has no single top module")
    top = modules[tops[0]]
    cells, names = {}, collections.defaultdict(list)
    used = [bit for module in modules.values() for net in module.get("netnames", {}).values()
            for bit in net["bits"] if isinstance(bit, int)]
    fresh = [1 + max(used + [1])]

    def flatten(module, prefix, mapping, depth=0):
        def bit_of(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in mapping:
                mapping[bit] = fresh[0]
                fresh[0] += 1
            return mapping[bit]

        for net_name, net in module.get("netnames", {}).items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{net_name}[{index}]" if len(net["bits"]) > 1 else net_name
                    names[bit_of(bit)].append((depth, prefix + label))
        for cell_name, cell in module.get("cells", {}).items():
            kind, name = cell["type"], prefix + cell_name
            if kind in modules and not modules[kind].get("attributes", {}).get("blackbox"):
                inner = {}
                for port, bits in cell["connections"].items():
                    for inner_bit, outer_bit in zip(modules[kind]["ports"][port]["bits"], bits):
                        inner[inner_bit] = bit_of(outer_bit)
                flatten(modules[kind], name + ".", inner, depth + 1)
                continue
            if kind in IGNORED:
                continue
            if kind not in FABRIC | FIXED:
                raise CheckError(f"{path}: cell {name} has type {kind}, which the check does not know")
            directions = cell.get("port_directions", {})
            ports = {}
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise CheckError(f"{path}: cell {name} gives no direction for port {port}")
                ports[port] = (directions[port], [bit_of(bit) for bit in bits])
            src = cell.get("attributes", {}).get("src", "")
            cells[name] = (kind, cell.get("parameters", {}), src, ports)

    flatten(top, "", {bit: bit for bit in used})
    for port, item in top.get("ports", {}).items():
        if port in cells:
            raise CheckError(f"{path}: port {port} has the name of a cell")
        direction = {"input": "output", "output": "input"}.get(item["direction"], "inout")
        cells[port] = ("TRELLIS_IO", {}, "", {"PAD": (direction, item["bits"])})
    return cells, names


def clocked(parameters, name):
    return str(parameters.get(name, "NONE")).strip() not in ("NONE", "")


def source_kind(kind, parameters, port):
    """'register' for an output that leaves a register, otherwise what drives it."""
    if kind == "TRELLIS_FF" or kind.startswith("IDDR"):
        return "register"
    if kind in ("DP16KD", "PDPW16KD"):
        mode = parameters.get("REGMODE") or parameters.get("REGMODE_B" if port.startswith("DOB") else "REGMODE_A")
        return "register" if mode == "OUTREG" else "EBR read without its output register"
    if kind == "MULT18X18D":
        registered = clocked(parameters, "REG_OUTPUT_CLK") or clocked(parameters, "REG_PIPELINE_CLK")
        return "register" if registered else "multiplier without its output register"
    if kind == "TRELLIS_DPR16X4":
        return "distributed RAM read"
    if kind in LOGIC:
        return "logic"
    return f"{kind} {port}"


def load_kind(kind, parameters, port):
    """'register' for an input that a register samples, 'pin' for an I/O cell, otherwise 'logic'."""
    if kind in ("TRELLIS_FF", "DP16KD", "PDPW16KD"):
        return "register"
    if kind == "TRELLIS_DPR16X4":
        return "logic" if port.startswith("RAD") else "register"
    if kind == "MULT18X18D":
        for side in "ABC":
            if re.fullmatch(rf"{side}\d+|SIGNED{side}|SOURCE{side}", port):
                return "register" if clocked(parameters, f"REG_INPUT{side}_CLK") else "logic"
        return "register"
    if kind in FIXED:
        return "pin"
    return "logic"


def rtl_name(name):
    return BIT.sub("", DERIVED.sub("", name))


class Design:
    def __init__(self, path):
        self.path = path
        self.cells, self.names = read_netlist(path)
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.clock_bits = set()
        for name, (kind, _, _, ports) in self.cells.items():
            for port, (direction, bits) in ports.items():
                for bit in bits:
                    if not isinstance(bit, int) or direction == "inout":
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"{self.path}: net {self.net_name(bit)} has two drivers")
                        self.driver[bit] = (name, port)
                    else:
                        self.loads[bit].append((name, port))
                        if port in CLOCK_PORTS:
                            self.clock_bits.add(bit)
        self.antennas = len({name[:name.index("]")] for name in self.cells if name.startswith("chain[")})
        self.ports = {name for name, (_, _, _, ports) in self.cells.items() if list(ports) == ["PAD"]}

    def net_name(self, bit):
        labels = self.names.get(bit)
        if not labels:
            return f"net {bit}"
        # an RTL name before a derived one, and the name of the outermost module first
        return min(labels, key=lambda item: (bool(DERIVED.search(item[1])), item[0], len(item[1]), item[1]))[1]

    def unit(self, name):
        if name in self.ports:
            return "port"
        parts = rtl_name(name).split(".")
        if parts[0].startswith("chain["):
            return ".".join(parts[:2]) if len(parts) > 2 else parts[0]
        return parts[0] if len(parts) > 1 else "qru_top"

    def assign(self):
        """Regions by the rules of flow/floorplan_regions.py on the connections without clocks, then the
        packer's clusters as flow/floorplan.py rebuilds them."""
        netlist = {}
        for name, (kind, _, _, ports) in self.cells.items():
            if kind in FIXED:
                continue
            loads, drivers, outputs = [], [], []
            for port, (direction, bits) in ports.items():
                for bit in bits:
                    if not isinstance(bit, int) or bit in self.clock_bits:
                        continue
                    if direction == "output":
                        loads += [cell for cell, _ in self.loads[bit]]
                        outputs += [label for _, label in self.names.get(bit, [])]
                    elif direction == "input" and bit in self.driver:
                        drivers.append(self.driver[bit][0])
            netlist[name] = (kind, loads, drivers, outputs)
        for name, (kind, loads, drivers, outputs) in netlist.items():
            netlist[name] = (kind, [cell for cell in loads if cell in netlist],
                             [cell for cell in drivers if cell in netlist], outputs)
        self.regions = plan.regions(self.antennas)
        stripes = {name: rectangles for name, rectangles in self.regions.items() if name not in plan.REGIONS}
        assigned = plan.assign(netlist, self.antennas, stripes=stripes)
        self.moved = self.clusters(assigned)
        for name, (kind, _, _, _) in self.cells.items():
            if kind in FIXED:
                assigned[name] = (PINS, "pin plan")
        self.assigned = assigned

    def clusters(self, assigned):
        # a carry chain, and a LUT whose only load is a flip-flop's DI, are placed as one cluster
        parent = {}

        def find(name):
            while parent[name] != name:
                parent[name] = parent[parent[name]]
                name = parent[name]
            return name

        def join(first, second):
            parent.setdefault(first, first)
            parent.setdefault(second, second)
            parent[find(first)] = find(second)

        heads = set()
        for name, (kind, _, _, ports) in self.cells.items():
            if kind == "CCU2C":
                carry = ports.get("CIN", ("input", [None]))[1][0]
                driver = self.driver.get(carry)
                if driver and self.cells[driver[0]][0] == "CCU2C" and driver[1] == "COUT":
                    join(name, driver[0])
                else:
                    heads.add(name)
            if kind == "TRELLIS_FF" and "DI" in ports:
                bit = ports["DI"][1][0]
                driver = self.driver.get(bit)
                if driver and self.cells[driver[0]][0] in LOGIC and len(self.loads[bit]) == 1:
                    join(name, driver[0])
        members = collections.defaultdict(list)
        for name in list(parent):
            members[find(name)].append(name)

        moved = 0
        for group in members.values():
            registers = collections.Counter(assigned[name][0] for name in group
                                            if self.cells[name][0] == "TRELLIS_FF" and assigned[name][0])
            if registers:
                region = registers.most_common(1)[0][0]
            else:
                region = assigned[max(group, key=lambda name: (name in heads, name))][0]
            if region is None:
                continue
            for name in group:
                if assigned[name][0] != region:
                    assigned[name] = (region, "cluster")
                    moved += 1
        return moved

    def region(self, name):
        return self.assigned[name][0] or "free"

    def crossings(self):
        """(rule, bit, driver, load) of every connection between two regions that breaks the closure rule,
        and (distance, bit, driver, load) of every registered one that is longer than LONG_HOP."""
        found, hops = [], []
        for bit, driver in self.driver.items():
            kind, parameters, _, _ = self.cells[driver[0]]
            source_region = self.region(driver[0])
            source = source_kind(kind, parameters, driver[1])
            for load in self.loads.get(bit, []):
                destination_region = self.region(load[0])
                if load[1] in CLOCK_PORTS or destination_region == source_region:
                    continue
                load_type, load_parameters, _, _ = self.cells[load[0]]
                sink = load_kind(load_type, load_parameters, load[1])
                if source != "register" and sink == "logic":
                    found.append((BOTH, bit, driver, load))
                elif source != "register":
                    found.append((BEFORE, bit, driver, load))
                elif sink == "logic":
                    found.append((AFTER, bit, driver, load))
                elif PINS in (source_region, destination_region):
                    continue
                elif load[1] in RESET_PORTS:
                    found.append((RESET, bit, driver, load))
                else:
                    distance = self.hop(source_region, destination_region)
                    if distance > LONG_HOP:
                        hops.append((distance, bit, driver, load))
        return found, hops

    def hop(self, first, second):
        if first not in self.regions or second not in self.regions:
            return 0
        (x0, y0), (x1, y1) = centre(self.regions[first]), centre(self.regions[second])
        return abs(x0 - x1) + abs(y0 - y1)


def centre(rectangles):
    area = sum((x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles)
    x = sum((x0 + x1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles)
    y = sum((y0 + y1) / 2 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rectangles)
    return x / area, y / area


def read_allow(path, crossings_path):
    """Entries of the allow list, each with its line number."""
    try:
        with open(crossings_path, newline="") as handle:
            rows = csv.DictReader(line for line in handle if line.strip() and not line.startswith("#"))
            listed = {row["crossing"]: row for row in rows}
    except (OSError, KeyError, csv.Error) as error:
        raise CheckError(f"cannot read {crossings_path}: {error}")
    try:
        with open(path, newline="") as handle:
            lines = [(number, line) for number, line in enumerate(handle, 1)
                     if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read allow list {path}: {error}")
    if not lines or next(csv.reader([lines[0][1]])) != ALLOW_COLUMNS:
        raise CheckError(f"{path}: the header must be {','.join(ALLOW_COLUMNS)}")
    entries = []
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        if len(fields) != len(ALLOW_COLUMNS):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(ALLOW_COLUMNS)}")
        entry = dict(zip(ALLOW_COLUMNS, (field.strip() for field in fields)), line=number)
        if entry["rule"] not in RULES:
            raise CheckError(f"{path}:{number}: unknown rule '{entry['rule']}'")
        if not entry["reason"]:
            raise CheckError(f"{path}:{number}: no reason given")
        for side, column in (("source", "source_instance"), ("destination", "destination_instance")):
            if entry[side].startswith("crossing:"):
                name = entry[side][len("crossing:"):]
                if name not in listed:
                    raise CheckError(f"{path}:{number}: {crossings_path} lists no crossing '{name}'")
                entry[side] = listed[name][column]
        entries.append(entry)
    return entries


def matches(pattern, design, name):
    kind, _, src, _ = design.cells[name]
    if pattern.startswith("type:"):
        return fnmatch.fnmatchcase(kind, pattern[len("type:"):])
    # a crossing's instance is a cell name, or a source location for cells that yosys renames
    if ".sv:" in pattern:
        return any(fnmatch.fnmatchcase(part, pattern) for part in src.split("|"))
    return fnmatch.fnmatchcase(name, pattern)


def allowed_by(entries, design, rule, net, driver, load):
    for entry in entries:
        if (entry["rule"] == rule and fnmatch.fnmatchcase(rtl_name(net), entry["net"])
                and matches(entry["source"], design, driver[0]) and matches(entry["destination"], design, load[0])):
            return entry
    return None


def location(design, name):
    """The RTL file and line of a cell, or '' for a cell that synthesis made."""
    for part in design.cells[name][2].split("|"):
        match = re.match(r"rtl/([^:]+):(\d+)", part)
        if match:
            return f"{match.group(1)}:{match.group(2)}"
    return ""


def shorten(name, limit=60):
    return name if len(name) <= limit else name[:limit - 3] + "..."


def judge(design, entries):
    found, hops = design.crossings()
    groups = collections.defaultdict(lambda: {"nets": set(), "loads": 0, "examples": [], "from": set(), "to": set(),
                                              "rules": set()})
    allowed = collections.defaultdict(lambda: {"nets": set(), "loads": 0})
    for rule, bit, driver, load in found:
        net = design.net_name(bit)
        entry = allowed_by(entries, design, rule, net, driver, load)
        if entry:
            allowed[entry["line"]]["nets"].add(bit)
            allowed[entry["line"]]["loads"] += 1
            continue
        key = (rule, rtl_name(net), design.unit(driver[0]), design.region(driver[0]), design.unit(load[0]),
               design.region(load[0]))
        group = groups[key]
        if bit not in group["nets"] and len(group["examples"]) < SAMPLES:
            group["examples"].append(f"{shorten(net)} to {shorten(load[0])} {load[1]}")
        group["nets"].add(bit)
        group["loads"] += 1
        group["from"].add(location(design, driver[0]) or design.cells[driver[0]][0])
        group["to"].add(location(design, load[0]) or design.cells[load[0]][0])
        group["rules"] |= {("from", design.assigned[driver[0]][1]), ("to", design.assigned[load[0]][1])}
    long_hops = collections.defaultdict(lambda: {"nets": set(), "loads": 0, "distance": 0})
    for distance, bit, driver, load in hops:
        key = (rtl_name(design.net_name(bit)), design.unit(driver[0]), design.region(driver[0]),
               design.unit(load[0]), design.region(load[0]))
        long_hops[key]["nets"].add(bit)
        long_hops[key]["loads"] += 1
        long_hops[key]["distance"] = round(distance)
    return groups, allowed, long_hops


def report(variant, design, groups, allowed, long_hops, entries, seconds):
    rules = collections.Counter(rule for _, rule in design.assigned.values())
    lines = [f"# Region crossings of variant {variant}", "",
             f"Netlist `{design.path}`, {len(design.cells):,} cells, checked in {seconds:.0f} s. Cells placed by "
             f"their unit {rules['unit']:,}, by their loads {rules['loads']:,}, by their drivers "
             f"{rules['drivers']:,}, with their cluster {rules['cluster']:,}, by the pin plan "
             f"{rules['pin plan']:,}, without a region {rules['free']:,}.", ""]
    nets = sum(len(group["nets"]) for group in groups.values())
    lines += ["## Summary", "", "| Rule | Groups | Nets | Loads |", "|---|---|---|---|"]
    for rule in RULES:
        chosen = [group for key, group in groups.items() if key[0] == rule]
        lines.append(f"| {rule} | {len(chosen)} | {sum(len(group['nets']) for group in chosen)} | "
                     f"{sum(group['loads'] for group in chosen)} |")
    lines += [f"| all | {len(groups)} | {nets} | {sum(group['loads'] for group in groups.values())} |", ""]

    pairs = collections.Counter()
    for (rule, _, _, source, _, destination), group in groups.items():
        pairs[(source, destination)] += len(group["nets"])
    if pairs:
        lines += ["| From region | To region | Nets |", "|---|---|---|"]
        lines += [f"| {source} | {destination} | {count} |" for (source, destination), count in
                  sorted(pairs.items(), key=lambda item: (-item[1], item[0]))]
        lines.append("")

    signals = collections.defaultdict(lambda: {"rules": set(), "from": set(), "to": set(), "groups": 0, "nets": 0,
                                               "loads": 0})
    for (rule, signal, _, source, _, destination), group in groups.items():
        item = signals[signal]
        item["rules"].add(rule)
        item["from"].add(source)
        item["to"].add(destination)
        item["groups"] += 1
        item["nets"] += len(group["nets"])
        item["loads"] += group["loads"]
    if signals:
        lines += ["## By signal", "", "| Signal | Rules | From regions | To regions | Groups | Nets | Loads |",
                  "|---|---|---|---|---|---|---|"]
        for signal, item in sorted(signals.items(), key=lambda entry: (-entry[1]["nets"], entry[0])):
            lines.append(f"| `{signal}` | {', '.join(rule for rule in RULES if rule in item['rules'])} | "
                         f"{', '.join(sorted(item['from']))} | {', '.join(sorted(item['to']))} | {item['groups']} | "
                         f"{item['nets']} | {item['loads']} |")
        lines.append("")

    for rule in RULES:
        chosen = sorted((key, group) for key, group in groups.items() if key[0] == rule)
        if not chosen:
            continue
        lines += [f"## {rule[0].upper() + rule[1:]}", "",
                  "| Signal | From unit (region) | To unit (region) | Nets | Loads | RTL, from and to | Example |",
                  "|---|---|---|---|---|---|---|"]
        for (_, signal, source_unit, source, destination_unit, destination), group in chosen:
            lines.append(f"| `{signal}` | {source_unit} ({placed(source, group, 'from')}) | {destination_unit} "
                         f"({placed(destination, group, 'to')}) | {len(group['nets'])} | {group['loads']} | "
                         f"{sources(group['from'])} to {sources(group['to'])} | `{group['examples'][0]}` |")
        lines.append("")

    lines += ["## Allowed", "", "| Line | Rule | Net | Source | Destination | Nets | Loads |", "|---|---|---|---|---|---|---|"]
    for entry in entries:
        used = allowed.get(entry["line"], {"nets": (), "loads": 0})
        lines.append(f"| {entry['line']} | {entry['rule']} | `{entry['net']}` | `{entry['source']}` | "
                     f"`{entry['destination']}` | {len(used['nets'])} | {used['loads']} |")
    lines.append("")

    lines += [f"## Registered hops longer than {LONG_HOP} tiles", "",
              "These are warnings. The distance is between region centres, in columns plus rows, so a hop "
              "between the near edges of two regions can be shorter.", "",
              "| Signal | From unit (region) | To unit (region) | Distance | Nets | Loads |", "|---|---|---|---|---|---|"]
    for (signal, source_unit, source, destination_unit, destination), hop in sorted(
            long_hops.items(), key=lambda item: (-item[1]["distance"], item[0])):
        lines.append(f"| `{signal}` | {source_unit} ({source}) | {destination_unit} ({destination}) | "
                     f"{hop['distance']} | {len(hop['nets'])} | {hop['loads']} |")
    lines.append("")
    return "\n".join(lines)


def placed(region, group, side):
    rules = sorted(rule for end, rule in group["rules"] if end == side and rule not in ("unit", "pin plan"))
    return ", ".join([region] + [f"by {rule}" for rule in rules])


def sources(locations):
    shown = sorted(locations)
    return ", ".join(f"`{item}`" for item in shown[:SAMPLES]) + (f" and {len(shown) - SAMPLES} more" if len(shown) > SAMPLES else "")


def check(netlists, allow_path, crossings_path, report_path=None, plant=False, quiet=False):
    """Judge every netlist; returns the faults, the report text and the groups and nets of each variant."""
    entries = read_allow(allow_path, crossings_path)
    faults, texts, used, counts = [], [], set(), {}
    for item in netlists:
        if "=" not in item:
            raise CheckError(f"a netlist is given as VARIANT=path, not {item}")
        variant, path = item.split("=", 1)
        start = time.time()
        design = Design(path)
        design.assign()
        groups, allowed, long_hops = judge(design, entries)
        seconds = time.time() - start
        used |= set(allowed)
        texts.append(report(variant, design, groups, allowed, long_hops, entries, seconds))
        nets = sum(len(group["nets"]) for group in groups.values())
        counts[variant] = (len(groups), nets)
        if groups:
            faults.append(f"region-crossings {variant} {len(groups)} groups, {nets} nets, see the report")
        if not quiet:
            split = ", ".join(f"{rule} {sum(1 for key in groups if key[0] == rule)}" for rule in RULES)
            print(f"variant {variant}: {len(groups)} groups ({split}), {nets} nets, "
                  f"{sum(len(hop['nets']) for hop in long_hops.values())} nets on long hops (warnings), "
                  f"{seconds:.1f} s")
        if plant:
            faults += plant_crossing(design, entries, variant, quiet)
    inside = os.path.abspath(allow_path).startswith(os.getcwd() + os.sep)
    shown = os.path.relpath(allow_path) if inside else allow_path
    for entry in entries:
        if entry["line"] not in used:
            faults.append(f"region-crossings allow-list {shown}:{entry['line']} matches nothing")
    text = "\n".join(texts)
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text)
    return faults, text, counts


def plant_crossing(design, entries, variant, quiet):
    """Rewire one registered crossing of a real netlist through a new LUT in the destination region, and
    fail unless the check then finds it."""
    candidates = sorted((bit, driver, load) for bit, driver in design.driver.items() for load in design.loads[bit]
                        if driver[1] == "Q" and load[1] == "DI" and PINS not in (design.region(driver[0]), design.region(load[0]))
                        and design.region(driver[0]) != design.region(load[0]))
    if not candidates:
        return [f"region-crossings plant-{variant} no registered crossing to plant a fault in"]
    bit, driver, load = candidates[len(candidates) // 2]
    kind, parameters, src, ports = design.cells[load[0]]
    planted = 1 + max(item for _, _, _, connections in design.cells.values() for _, bits in connections.values()
                      for item in bits if isinstance(item, int))
    name = rtl_name(load[0]) + "_planted_LUT4_Z"
    design.cells[name] = ("LUT4", {"INIT": "1010101010101010"}, "", {"A": ("input", [bit]), "Z": ("output", [planted])})
    rewired = dict(ports, DI=("input", [planted]))
    design.cells[load[0]] = (kind, parameters, src, rewired)
    design.index()
    design.assign()
    found, _ = design.crossings()
    caught = any(name in (source[0], sink[0]) and not allowed_by(entries, design, rule, design.net_name(net), source, sink)
                 for rule, net, source, sink in found)
    if not quiet:
        print(f"variant {variant}: planted a LUT between {design.net_name(bit)} and {load[0]}: "
              + ("caught" if caught else "missed"))
    return [] if caught else [f"region-crossings plant-{variant} the planted crossing into {load[0]} was not found"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="*", help="VARIANT=qru.json")
    parser.add_argument("--allow", default=ALLOW)
    parser.add_argument("--crossings", default=CROSSINGS)
    parser.add_argument("--report")
    parser.add_argument("--plant", action="store_true", help="also plant a LUT into one crossing of each netlist")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        import test_region_crossings
        return test_region_crossings.main()
    if not arguments.netlists:
        parser.error("no netlist given")
    try:
        faults, _, counts = check(arguments.netlists, arguments.allow, arguments.crossings, arguments.report,
                                  arguments.plant)
    except CheckError as error:
        print(f"check_region_crossings.py: {error}")
        return 2
    except Exception:
        # a crash must not read as a list of findings
        traceback.print_exc()
        return 2
    for fault in faults:
        print("FAIL", fault)
    figures = ", ".join(f"{variant} {groups} groups ({nets} nets)" for variant, (groups, nets) in counts.items())
    print(f"region crossings: {'found' if faults else 'clean'}, {figures}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
