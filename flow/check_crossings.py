#!/usr/bin/env python3
"""Clock-crossing check of a design routed by nextpnr-ecp5 against the list of expected crossings."""
import csv
import fnmatch
import sys
from collections import defaultdict

from check_hold import FAST, SLOW, Design, InputError, early, late, untimed_cells

MECHANISMS = {"two_flop", "reset_sync", "gray", "handshake_data", "snapshot_data", "stable_data", "memory",
              "interface"}
BOUNDED = {"gray", "handshake_data", "snapshot_data", "stable_data"}
COLUMNS = ["crossing", "source_clock", "destination_clock", "mechanism", "source_instance",
           "destination_instance", "bound_ns", "note"]

DATA_PINS = {"DI", "M"}
PASS_THROUGH = {"DELAYF": ("A", "Z"), "DELAYG": ("A", "Z")}
ASYNC_SOURCES = {"TRELLIS_IO": "pin", "EHXPLLL": "pll"}

# a clock net that reaches a data pin is reported as a crossing from "clock"
CLOCK_CELLS = {"DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "CLKDIVF"}


class Source:
    """A point where a signal starts: a register output, an asynchronous read of a memory, a pad or a pll."""
    __slots__ = ("pin", "domain", "kind", "arrival")

    def __init__(self, pin, domain, kind, arrival):
        self.pin = pin
        self.domain = domain
        self.kind = kind
        self.arrival = arrival


def read_crossings(path):
    rows = []
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        raise InputError(f"{path}: the header must be {','.join(COLUMNS)}")
    for number, row in enumerate(reader, 2):
        if None in row or any(row[column] is None for column in COLUMNS):
            raise InputError(f"{path}: row {number} does not have {len(COLUMNS)} fields")
        if row["mechanism"] not in MECHANISMS:
            raise InputError(f"{path}: row {number} has unknown mechanism '{row['mechanism']}'")
        bound = row["bound_ns"].strip()
        if row["mechanism"] in BOUNDED:
            try:
                row["bound"] = float(bound) * 1000
            except ValueError:
                raise InputError(f"{path}: row {number} ({row['mechanism']}) needs a bound in ns, not '{bound}'")
        elif bound != "-":
            raise InputError(f"{path}: row {number} ({row['mechanism']}) takes no bound, write '-'")
        else:
            row["bound"] = None
        if not row["note"].strip():
            raise InputError(f"{path}: row {number} has no note")
        rows.append(row)
    if not rows:
        raise InputError(f"{path}: no crossings listed")
    return rows


def bundle(design, end):
    """Registers that load one crossing word share their clock, reset and load enable."""
    cell = design.cells[end[0]]
    return tuple(cell.connections.get(port) for port in ("CLK", "LSR", "CE"))


class CrossingAnalysis:
    def __init__(self, design):
        self.design = design
        self.domain_names = {}
        self.sources = {}
        self.arcs_into = defaultdict(list)
        self.fanout = defaultdict(list)
        self.find_sources()
        self.build_graph()

    def source_names(self, pin):
        net = self.design.net_of(*pin)
        return [pin[0]] + (net.names if net else []) + self.design.cells[pin[0]].sources

    def destination_names(self, cell):
        net = self.design.net_of(cell, "Q")
        return [cell] + (net.names if net else []) + self.design.cells[cell].sources

    def label(self, cell, port=None):
        net = self.design.net_of(cell, port or "Q")
        return net.name if net is not None and self.design.cells[cell].type == "TRELLIS_FF" else cell

    def domain(self, root):
        if root not in self.domain_names:
            self.domain_names[root] = self.design.clock_name(root)
        return self.domain_names[root]

    def find_sources(self):
        design = self.design
        for name, cell in design.cells.items():
            timing = design.timing[name]
            clocks = design.clock_ports[name]
            for (source, sink), arc in timing.arcs.items():
                if source not in clocks:
                    continue
                clock = design.clock(name, source)
                if clock is None:
                    continue
                root, arrival = clock
                self.sources[(name, sink)] = Source((name, sink), self.domain(root), "register", arc)
            if cell.type == "TRELLIS_COMB" and cell.parameters.get("MODE") == "DPRAM" and "F" in cell.connections:
                clock = design.clock(name, "WCK")
                if clock is not None:
                    self.sources[(name, "F")] = Source((name, "F"), self.domain(clock[0]), "memory", None)
            kind = ASYNC_SOURCES.get(cell.type) or ("clock" if cell.type in CLOCK_CELLS else None)
            if kind:
                for port, direction in cell.directions.items():
                    if direction == "output" and port in cell.connections:
                        self.sources[(name, port)] = Source((name, port), kind, kind, None)

    def build_graph(self):
        design = self.design
        for net in design.nets.values():
            if net.driver is None:
                continue
            for user in net.users:
                self.fanout[net.driver].append(user)
        for name, timing in design.timing.items():
            clocks = design.clock_ports[name]
            for (source, sink), arc in timing.arcs.items():
                if source in clocks:
                    continue
                self.fanout[(name, source)].append((name, sink))
                self.arcs_into[(name, sink)].append(((name, source), arc))
        for name, cell in design.cells.items():
            through = PASS_THROUGH.get(cell.type)
            if through and through[0] in cell.connections and through[1] in cell.connections:
                if (through[0], through[1]) not in design.timing[name].arcs:
                    self.fanout[(name, through[0])].append((name, through[1]))
                    self.arcs_into[(name, through[1])].append(((name, through[0]), None))

    def propagate(self):
        """Set of source domains that reach every pin."""
        labels = defaultdict(set)
        work = []
        for pin, source in self.sources.items():
            labels[pin].add(source.domain)
            work.append(pin)
        while work:
            pin = work.pop()
            here = labels[pin]
            for target in self.fanout.get(pin, ()):
                if target in self.sources:
                    continue
                before = len(labels[target])
                labels[target] |= here
                if len(labels[target]) != before:
                    work.append(target)
        return labels

    def predecessors(self, node):
        design = self.design
        cell = design.cells[node[0]]
        if cell.directions.get(node[1]) == "output":
            if node in self.sources:
                return []
            return self.arcs_into.get(node, [])
        driver = design.driver(*node)
        if driver is None or design.is_constant_cell(driver[0]):
            return []
        return [(driver, design.interconnect[driver + node])]

    def cone(self, end):
        """Sources behind a pin, each with [max fast, max slow, min fast, min slow, most luts, fewest luts]."""
        design = self.design
        state = {end: 1}
        stack = [(end, iter(self.predecessors(end)))]
        order = []
        while stack:
            node, children = stack[-1]
            for child, _ in children:
                seen = state.get(child)
                if seen is None:
                    state[child] = 1
                    stack.append((child, iter(self.predecessors(child))))
                    break
                if seen == 1:
                    raise InputError(f"combinational loop through {'/'.join(child)}")
            else:
                stack.pop()
                state[node] = 2
                order.append(node)

        value = {}
        for node in order:
            source = self.sources.get(node)
            if source is not None:
                arc = source.arrival
                if arc is None:
                    value[node] = {node: [0.0, 0.0, 0.0, 0.0, 0, 0]}
                else:
                    value[node] = {node: [late(arc, FAST), late(arc, SLOW), early(arc, FAST), early(arc, SLOW), 0, 0]}
                continue
            logic = int(design.cells[node[0]].type == "TRELLIS_COMB"
                        and design.cells[node[0]].directions.get(node[1]) == "output")
            merged = {}
            for child, delay in self.predecessors(node):
                if delay is None:
                    delay = (0.0,) * 6
                step = (late(delay, FAST), late(delay, SLOW), early(delay, FAST), early(delay, SLOW))
                for pin, figures in value[child].items():
                    candidate = [figures[0] + step[0], figures[1] + step[1], figures[2] + step[2],
                                 figures[3] + step[3], figures[4] + logic, figures[5] + logic]
                    known = merged.get(pin)
                    if known is None:
                        merged[pin] = candidate
                    else:
                        merged[pin] = [max(known[0], candidate[0]), max(known[1], candidate[1]),
                                       min(known[2], candidate[2]), min(known[3], candidate[3]),
                                       max(known[4], candidate[4]), min(known[5], candidate[5])]
            value[node] = merged
        return value[end]

    def endpoints(self):
        """Register inputs with their capture clock domain."""
        design = self.design
        found = []
        for name, timing in design.timing.items():
            for (port, clock_port, _) in timing.checks:
                if design.is_constant(name, port):
                    continue
                clock = design.clock(name, clock_port)
                if clock is not None:
                    found.append(((name, port), self.domain(clock[0])))

        # pad data into an i/o register has no timing check, so it is taken here on the capturing clock
        for name, cell in design.cells.items():
            if cell.type not in ("IOLOGIC", "SIOLOGIC") or design.is_constant(name, "PADDI"):
                continue
            for clock_port in ("ECLK", "CLK"):
                clock = design.clock(name, clock_port)
                if clock is not None:
                    found.append(((name, "PADDI"), self.domain(clock[0])))
                    break
        return found

    def memories(self):
        """Block rams whose two ports run on different clocks."""
        design = self.design
        found = []
        for name, cell in design.cells.items():
            if cell.type != "DP16KD":
                continue
            domains = set()
            for port in ("CLKA", "CLKB"):
                clock = design.clock(name, port)
                if clock is not None:
                    domains.add(self.domain(clock[0]))
            if len(domains) == 2:
                write, read = self.memory_sides(name)
                if write is None or read is None or write == read:
                    raise InputError(f"cannot tell the write and read clocks of {name}")
                found.append((name, write, read))
        return found

    def memory_sides(self, name):
        """Clock domains of the data inputs and of the data outputs of a block ram, from its sdf figures."""
        design = self.design
        timing = design.timing[name]
        writes, reads = set(), set()
        for (port, clock_port, _) in timing.checks:
            if port.startswith("DI") and not design.is_constant(name, port):
                writes.add(self.domain(design.clock(name, clock_port)[0]))
        for (clock_port, port) in timing.arcs:
            net = design.net_of(name, port)
            if port.startswith("DO") and net is not None and net.users:
                reads.add(self.domain(design.clock(name, clock_port)[0]))
        if len(writes) != 1 or len(reads) != 1:
            return None, None
        return writes.pop(), reads.pop()


def is_synchronizer_stage(design, cell_name):
    net = design.net_of(cell_name, "Q")
    return (design.cells[cell_name].type == "TRELLIS_FF" and net is not None
            and net.attributes.get("async_reg", "").strip() not in ("", "0", "false"))


def second_stage_problem(design, cell_name, domain, analysis):
    """A first stage must drive the data input of exactly one register of its own clock and nothing else."""
    net = design.net_of(cell_name, "Q")
    users = net.users if net else []
    if len(users) != 1:
        return f"first stage drives {len(users)} loads"
    user, port = users[0]
    if port not in DATA_PINS or design.cells[user].type != "TRELLIS_FF":
        return f"first stage drives {user}/{port}, not the data input of a second stage"
    clock = design.clock(user, "CLK")
    if clock is None or analysis.domain(clock[0]) != domain:
        return "second stage is on another clock"
    return None


def structure_problem(analysis, row, end, domain, sources):
    """Why a crossing does not end in a register of its mechanism, or None."""
    design = analysis.design
    mechanism = row["mechanism"]
    cell, port = end
    kind = design.cells[cell].type
    if mechanism == "interface":
        return None if kind in ("IOLOGIC", "SIOLOGIC") else "an interface crossing must end in an i/o register"
    if mechanism == "memory":
        return None
    if mechanism == "reset_sync":
        if port != "LSR" or design.cells[cell].parameters.get("SRMODE") != "ASYNC":
            return "does not end on the asynchronous reset of a reset synchronizer"
        return None
    if port not in DATA_PINS:
        return f"lands on {port}, a control pin, instead of the data input"
    if mechanism in ("two_flop", "gray"):
        if not is_synchronizer_stage(design, cell):
            return "destination is not a synchronizer stage (no async_reg)"
        if len(sources) != 1:
            return f"{len(sources)} signals are combined in logic before the synchronizer"
        source, figures = next(iter(sources.items()))
        if mechanism == "gray" and (analysis.sources[source].kind != "register" or figures[4] != 0):
            return "a gray pointer bit does not come straight from a register"
        return second_stage_problem(design, cell, domain, analysis)
    if mechanism in ("handshake_data", "snapshot_data"):
        if kind != "TRELLIS_FF":
            return "destination is not a fabric register"
        if design.is_constant(cell, "CE"):
            return "destination register has no load enable"
        enables = analysis.cone((cell, "CE"))
        strangers = {analysis.sources[pin].domain for pin in enables} - {domain}
        if strangers:
            return f"load enable is driven from {', '.join(sorted(strangers))}"
        return None
    return None


def main(argv):
    if len(argv) != 4:
        print("usage: check_crossings.py routed.json routed.sdf crossings.csv", file=sys.stderr)
        return 2
    try:
        rows = read_crossings(argv[3])
        design = Design(argv[1], argv[2])
        analysis = CrossingAnalysis(design)
        labels = analysis.propagate()
    except (OSError, InputError) as error:
        print(f"check_crossings.py: {error}", file=sys.stderr)
        return 2

    untimed, _ = untimed_cells(design)
    if untimed:
        for (kind, port), names in sorted(untimed.items()):
            print(f"check_crossings.py: cannot follow {len(names)} x {kind} {port}, for example {sorted(names)[0]}",
                  file=sys.stderr)
        return 2

    # a register is known by its cell name and by every name of the net it drives, because yosys names a
    # flip-flop after one of those nets, not always after the register that the source declares
    def matching_row(source_domain, source_names, destination_domain, destination_names, memory):
        for row in rows:
            if (memory == (row["mechanism"] == "memory")
                    and fnmatch.fnmatchcase(source_domain, row["source_clock"])
                    and fnmatch.fnmatchcase(destination_domain, row["destination_clock"])
                    and any(fnmatch.fnmatchcase(name, row["source_instance"]) for name in source_names)
                    and any(fnmatch.fnmatchcase(name, row["destination_instance"]) for name in destination_names)):
                return row
        return None

    unlisted = defaultdict(int)
    misplaced = defaultdict(list)
    used = defaultdict(list)

    try:
        for end, domain in analysis.endpoints():
            if not labels.get(end, set()) - {domain}:
                continue
            sources = analysis.cone(end)
            foreign = {pin: figures for pin, figures in sources.items()
                       if analysis.sources[pin].domain != domain}
            for pin, figures in foreign.items():
                source = analysis.sources[pin]
                row = matching_row(source.domain, analysis.source_names(pin), domain,
                                   analysis.destination_names(end[0]), source.kind == "memory")
                if row is None:
                    unlisted[(source.domain, domain, analysis.label(*pin), analysis.label(end[0]), end[1])] += 1
                    continue
                problem = structure_problem(analysis, row, end, domain, sources)
                if problem:
                    misplaced[row["crossing"]].append(
                        f"{analysis.label(*pin)} -> {analysis.label(end[0])}/{end[1]}: {problem}")
                used[row["crossing"]].append((pin, end, figures))
        for name, write, read in analysis.memories():
            row = matching_row(write, [name], read, [name], True)
            if row is None:
                unlisted[(write, read, name, name, "memory")] += 1
            else:
                used[row["crossing"]].append(((name, "write"), (name, "read"), None))
    except InputError as error:
        print(f"check_crossings.py: {error}", file=sys.stderr)
        return 2

    passed = failed = 0
    print(f"{'crossing':34s} {'mechanism':14s} {'paths':>6s} {'max delay':>10s} {'skew':>8s} {'bound':>8s}  result")
    for row in rows:
        paths = used.get(row["crossing"], [])
        timed = [figures for _, _, figures in paths if figures is not None]
        worst = max((figures[1] for figures in timed), default=None)
        skew = 0.0
        if row["bound"] is not None:
            groups = defaultdict(list)
            for pin, end, figures in paths:
                groups[bundle(design, end)].append(figures)
            for figures in groups.values():
                for corner_max, corner_min in ((0, 2), (1, 3)):
                    spread = max(f[corner_max] for f in figures) - min(f[corner_min] for f in figures)
                    skew = max(skew, spread)
        problems = list(misplaced.get(row["crossing"], []))
        if not paths:
            problems.append("no such crossing in the design")
        if row["bound"] is not None and timed and (worst > row["bound"] or skew > row["bound"]):
            problems.append(f"bound of {row['bound'] / 1000:.3f} ns exceeded")
        result = "FAIL" if problems else "ok"
        delay_text = f"{worst / 1000:7.3f} ns" if worst is not None else "-"
        skew_text = f"{skew / 1000:5.3f} ns" if row["bound"] is not None and timed else "-"
        bound_text = f"{row['bound'] / 1000:5.3f} ns" if row["bound"] is not None else "-"
        print(f"{row['crossing']:34s} {row['mechanism']:14s} {len(paths):6d} {delay_text:>10s} {skew_text:>8s} "
              f"{bound_text:>8s}  {result}")
        for problem in problems[:5]:
            print(f"    {problem}")
        if len(problems) > 5:
            print(f"    and {len(problems) - 5} more")
        if problems:
            failed += 1
        else:
            passed += 1

    if unlisted:
        print()
        print("unlisted crossings:")
        for (source, destination, source_bus, destination_bus, port), count in sorted(unlisted.items()):
            print(f"    {source} -> {destination}: {source_bus} -> {destination_bus}/{port} ({count} paths)")
        failed += 1
    else:
        print("no unlisted crossings")
        passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
