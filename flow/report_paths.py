#!/usr/bin/env python3
"""Every setup endpoint of a routed run that misses, or keeps less than a tenth of its period, by unit and region,
and every endpoint on the loop path whatever its slack."""
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

from check_hold import COMBINATIONAL_TYPES, SLOW, Design, InputError, late, read_regions, region_at, unit_of

NEAR = 0.10
TOLERANCE = 100.0

# A loop cell has "loop" in its instance path. The register file's LOOPBACK register only selects the loop
# and carries none of its data, so it is left out.
LOOP = "loop"
NOT_LOOP = ("registers.loopback",)

CRITICAL = re.compile(r"Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):$")
CROSS = re.compile(r"Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':$")
STEP = re.compile(r"Info:\s+[\w-]+\s+-?\d+\.\d+\s+(-?\d+\.\d+) Source (\S+)$")
SUMMARY = re.compile(r"Info: \d+\.\d+ ns logic, \d+\.\d+ ns routing$")


def read_periods(path):
    """Constraint of every clock that nextpnr timed, as a period in ps, by its global net name."""
    try:
        with open(path) as handle:
            report = json.load(handle)
        periods = {clock: 1e6 / float(figures["constraint"]) for clock, figures in report["fmax"].items()}
    except (OSError, ValueError, KeyError, TypeError, ZeroDivisionError) as error:
        raise InputError(f"{path}: cannot read the clock constraints ({error})")
    if not periods:
        raise InputError(f"{path}: no clock was analysed")
    return periods


def read_critical_paths(path):
    """nextpnr's own critical path of every clock and clock pair after routing: total in ps, start, end."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if "Info: Routing complete." not in text:
        raise InputError(f"{path}: the run did not finish routing")
    text = text[text.rindex("Info: Routing complete."):]

    paths = {}
    key = None
    steps = []
    for line in text.splitlines():
        match = CRITICAL.match(line)
        if match:
            if match.group(2) != match.group(3):
                raise InputError(f"{path}: critical path of {match.group(1)} runs between opposite edges, "
                                 f"which this report does not compare")
            key, steps = match.group(1), []
            continue
        match = CROSS.match(line)
        if match:
            key, steps = (match.group(1), match.group(2)), []
            continue
        if key is None:
            continue
        match = STEP.match(line)
        if match:
            steps.append((float(match.group(1)) * 1000, match.group(2)))
        elif SUMMARY.match(line):
            if not steps:
                raise InputError(f"{path}: critical path of {key} has no steps")
            paths[key] = (steps[-1][0], steps[0][1], steps[-1][1])
            key = None
    if key is not None:
        raise InputError(f"{path}: critical path of {key} is cut off")
    if not any(isinstance(key, str) for key in paths):
        raise InputError(f"{path}: no critical path report for any clock after routing")
    return paths


def is_loop_cell(name, loop=LOOP):
    return loop in name and not name.startswith(NOT_LOOP)


def count_loop_cells(path, loop=LOOP):
    """Loop cells of a synthesized netlist's top module."""
    try:
        with open(path) as handle:
            netlist = json.load(handle)
        top = next(module for module in netlist["modules"].values()
                   if str(module.get("attributes", {}).get("top", "0")).strip("0") != "")
        return sum(1 for name in top["cells"] if is_loop_cell(name, loop))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise InputError(f"{path}: cannot read the cells of the top module ({error})")


def build_graph(design):
    """Data pin graph with the slow-corner maximum of every wire and combinational arc."""
    fanout = defaultdict(list)
    for net in design.nets.values():
        if net.driver is None:
            continue
        for user in net.users:
            fanout[net.driver].append((user, late(design.interconnect[net.driver + user], SLOW)))
    for name, timing in design.timing.items():
        clocks = design.clock_ports.get(name, ())
        for (source, sink), arc in timing.arcs.items():
            if source not in clocks:
                fanout[(name, source)].append(((name, sink), late(arc, SLOW)))
    return fanout


def topological_order(fanout):
    incoming = defaultdict(int)
    for edges in fanout.values():
        for target, _ in edges:
            incoming[target] += 1
    pins = set(fanout) | set(incoming)
    ready = [pin for pin in pins if incoming[pin] == 0]
    order = []
    while ready:
        pin = ready.pop()
        order.append(pin)
        for target, _ in fanout.get(pin, ()):
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if len(order) != len(pins):
        looped = sorted("/".join(pin) for pin in pins if incoming[pin] > 0)
        raise InputError(f"combinational loop through {len(looped)} pins, for example {looped[0]}")
    return order


def launches(design):
    """Register outputs by (clock root, edge): pin, late clock arrival, arrival at the output."""
    groups = defaultdict(list)
    for name, timing in design.timing.items():
        clocks = design.clock_ports.get(name, ())
        for (source, sink), arc in timing.arcs.items():
            if source not in clocks:
                continue
            clock = design.clock(name, source)
            if clock is None:
                continue
            root, arrival = clock
            groups[(root, design.clock_edge(name, source))].append(
                ((name, sink), arrival[SLOW][1], arrival[SLOW][1] + late(arc, SLOW)))
    return groups


def endpoints(design):
    """Register inputs with a setup check: pin, clock root, edge, early clock arrival, setup, clock pin."""
    found = []
    unclocked = 0
    for name, timing in design.timing.items():
        for (port, clock_port, edge), setup in timing.setups.items():
            if design.is_constant(name, port):
                continue
            clock = design.clock(name, clock_port)
            if clock is None:
                unclocked += 1
                continue
            found.append(((name, port), clock[0], edge, clock[1][SLOW][0], setup[SLOW], clock_port))
    return found, unclocked


def latest_arrivals(order, fanout, sources):
    arrival = {}
    previous = {}
    for pin, _, at in sources:
        if at > arrival.get(pin, float("-inf")):
            arrival[pin] = at
            previous[pin] = None
    for pin in order:
        at = arrival.get(pin)
        if at is None:
            continue
        for target, delay in fanout.get(pin, ()):
            if at + delay > arrival.get(target, float("-inf")):
                arrival[target] = at + delay
                previous[target] = pin
    return arrival, previous


class Path:
    __slots__ = ("clock", "period", "start", "end", "delay", "slack", "levels", "routing", "cells")

    def __init__(self, design, previous, end, arrival, launch_clock, setup):
        pins = [end]
        while previous[pins[-1]] is not None:
            pins.append(previous[pins[-1]])
        pins.reverse()
        self.start, self.end = pins[0], end
        self.cells = {pin[0] for pin in pins}
        self.delay = arrival - launch_clock[pins[0]] + setup
        self.levels = 0
        self.routing = 0.0
        for source, sink in zip(pins, pins[1:]):
            if source[0] != sink[0]:
                self.routing += late(design.interconnect[source + sink], SLOW)
            elif design.cells[source[0]].type in COMBINATIONAL_TYPES:
                self.levels += 1
        self.clock = self.period = self.slack = None


def analyse(design):
    fanout = build_graph(design)
    order = topological_order(fanout)
    groups = launches(design)
    found, unclocked = endpoints(design)
    if not found:
        raise InputError("no register input has a setup check")

    by_root = defaultdict(list)
    for entry in found:
        by_root[entry[1]].append(entry)

    # same clock: worst slack per endpoint. Other clocks: longest path per pair of clocks.
    worst = defaultdict(list)
    crossings = {}
    for (root, edge), sources in sorted(groups.items(), key=lambda item: (design.clock_name(item[0][0]),
                                                                           item[0][1])):
        arrival, previous = latest_arrivals(order, fanout, sources)
        launch_clock = {pin: clock_at for pin, clock_at, _ in sources}
        for capture_root, entries in by_root.items():
            for pin, _, capture_edge, capture_at, setup, _ in entries:
                at = arrival.get(pin)
                if at is None:
                    continue
                if capture_root != root:
                    pair = (root, capture_root)
                    delay = at + setup
                    if pair not in crossings or delay > crossings[pair][0]:
                        crossings[pair] = (delay, previous, pin, at, launch_clock, setup)
                    continue
                share = 1.0 if capture_edge == edge else 0.5
                worst[pin].append((root, share, capture_at, setup, at, previous, launch_clock))

    return worst, crossings, by_root, unclocked


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="place and route folder with routed.json, routed.sdf, report.json and pnr.log")
    parser.add_argument("--label", help="name of the run in the excerpt, by default its folder")
    parser.add_argument("--top", type=int, default=5, help="groups per clock in the excerpt")
    parser.add_argument("--expect-loop", action="store_true", help="fail when the run has no loop cells")
    parser.add_argument("--loop", default=LOOP, help=f"text in the name of every loop cell, {LOOP} by default")
    parser.add_argument("--loop-cells", metavar="NETLIST", help="print the loop cells of a synthesized netlist and stop")
    arguments = parser.parse_args(argv[1:])

    if arguments.loop_cells:
        try:
            count = count_loop_cells(arguments.loop_cells, arguments.loop)
        except InputError as error:
            print(f"report_paths.py: {error}", file=sys.stderr)
            return 2
        print(f"{count} loop cells in {arguments.loop_cells}")
        return 0
    if arguments.run is None:
        parser.error("a place and route folder is needed")
    run = arguments.run
    label = arguments.label or os.path.relpath(run)

    # a summary left from an earlier run must not stand for this one if it stops early
    if os.path.exists(os.path.join(run, "loop.json")):
        os.remove(os.path.join(run, "loop.json"))

    try:
        periods = read_periods(os.path.join(run, "report.json"))
        critical = read_critical_paths(os.path.join(run, "pnr.log"))
        design = Design(os.path.join(run, "routed.json"), os.path.join(run, "routed.sdf"))
        regions, _ = read_regions(run)
        worst, crossings, by_root, unclocked = analyse(design)
    except (OSError, InputError) as error:
        print(f"report_paths.py: {error}", file=sys.stderr)
        return 2

    # nextpnr names a clock after the global net at the register clock pins
    names = {}
    for root, entries in by_root.items():
        nets = set()
        for (cell, _), _, _, _, _, clock_port in entries:
            net = design.net_of(cell, clock_port)
            if net is not None:
                nets.update(net.names)
        known = sorted(nets & periods.keys())
        names[root] = known[0] if len(known) == 1 else design.clock_name(root)

    def name_of(root):
        return names.get(root, design.clock_name(root))

    # per endpoint, the worst of its launch edges
    paths = defaultdict(list)
    timed = defaultdict(int)
    problems = []
    for pin, candidates in worst.items():
        clock = names[candidates[0][0]]
        if clock not in periods:
            problems.append(f"clock {clock} has register-to-register paths but no constraint in report.json")
            continue
        period = periods[clock]
        best = None
        for _, share, capture_at, setup, at, previous, launch_clock in candidates:
            slack = capture_at + share * period - setup - at
            if best is None or slack < best[0]:
                best = (slack, setup, at, previous, launch_clock)
        timed[clock] += 1
        slack, setup, at, previous, launch_clock = best
        path = Path(design, previous, pin, at, launch_clock, setup)
        path.clock, path.period, path.slack = clock, period, slack
        paths[clock].append(path)
    if problems:
        for problem in sorted(set(problems)):
            print(f"report_paths.py: {problem}", file=sys.stderr)
        return 2
    if not timed:
        print("report_paths.py: no register-to-register path within one clock was found", file=sys.stderr)
        return 2

    # cross-check against nextpnr: its critical path must be the worst endpoint found here
    checks = []
    failed = False
    for clock in sorted(set(periods) | set(paths)):
        mine = min(paths.get(clock, []), key=lambda path: path.slack, default=None)
        theirs = critical.get(clock)
        if mine is None and theirs is None:
            continue
        if mine is None or theirs is None:
            checks.append((clock, mine, theirs, "NOT FOUND here" if mine is None else "NOT IN the log"))
            failed = True
            continue
        difference = mine.delay - theirs[0]
        verdict = "agrees" if abs(difference) <= TOLERANCE else f"DIFFERS by {difference / 1000:+.3f} ns"
        failed |= abs(difference) > TOLERANCE
        checks.append((clock, mine, theirs, verdict))

    listed = {clock: sorted((path for path in clock_paths if path.slack < NEAR * path.period),
                            key=lambda path: path.slack)
              for clock, clock_paths in paths.items()}

    # loop path endpoints, whatever their slack
    loop_cells = {name for name in design.cells if is_loop_cell(name, arguments.loop)}
    loop_paths = {clock: sorted((path for path in clock_paths if path.cells & loop_cells), key=lambda path: path.slack)
                  for clock, clock_paths in paths.items()}
    loop_paths = {clock: clock_paths for clock, clock_paths in loop_paths.items() if clock_paths}

    def place(pin):
        cell = design.cells[pin[0]]
        return unit_of(pin[0]), region_at(regions, cell.location)

    def source(pin):
        return next((part for part in design.cells[pin[0]].sources if part.startswith("rtl/")), "")

    group_paths = defaultdict(list)
    for clock, clock_paths in listed.items():
        for path in clock_paths:
            group_paths[(clock,) + place(path.start) + place(path.end)].append(path)

    rows = sorted(((key, len(members), min(members, key=lambda path: path.slack))
                   for key, members in group_paths.items()), key=lambda row: row[2].slack)

    columns = ["clock", "period_ns", "slack_ns", "delay_ns", "levels", "routing_share", "start_unit",
               "start_region", "end_unit", "end_region", "start", "end", "start_source", "end_source"]
    with open(os.path.join(run, "paths.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for clock in sorted(listed):
            for path in listed[clock]:
                writer.writerow(csv_row(path, place, source))
    with open(os.path.join(run, "path-groups.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoints"] + columns)
        for key, count, path in rows:
            writer.writerow([count] + csv_row(path, place, source))

    lines = [f"### Setup paths, {label}", ""]
    lines.append(f"Every endpoint with less than {NEAR:.0%} of its period in slack is listed in `paths.csv`, "
                 f"grouped in `path-groups.csv`. Delays are the slow-corner maxima of the routed SDF.")
    lines.append("")
    lines.append("| Clock | Period | Timed | Missing | Below 10% | Worst slack | Worst delay | nextpnr | Check |")
    lines.append("|---|---|---|---|---|---|---|---|---|")
    for clock, mine, theirs, verdict in checks:
        missing = sum(1 for path in listed.get(clock, []) if path.slack < 0)
        near = len(listed.get(clock, [])) - missing
        period = f"{periods[clock] / 1000:.3f} ns" if clock in periods else "-"
        slack = f"{mine.slack / 1000:.3f} ns" if mine else "-"
        delay = f"{mine.delay / 1000:.3f} ns" if mine else "-"
        nextpnr = f"{theirs[0] / 1000:.2f} ns" if theirs else "-"
        lines.append(f"| {short_clock(clock)} | {period} | {timed.get(clock, 0)} | {missing} | {near} | {slack} "
                     f"| {delay} | {nextpnr} | {verdict} |")
    lines.append("")

    if rows:
        lines.append("| Clock | From (region) | To (region) | Endpoints | Worst delay | Slack | Levels | Routing "
                     "| Worst path |")
        lines.append("|---|---|---|---|---|---|---|---|---|")
        shown = defaultdict(int)
        for (clock, start_unit, start_region, end_unit, end_region), count, path in rows:
            if shown[clock] >= arguments.top:
                continue
            shown[clock] += 1
            lines.append(f"| {short_clock(clock)} | {start_unit} ({start_region}) | {end_unit} ({end_region}) "
                         f"| {count} | {path.delay / 1000:.2f} ns | {path.slack / 1000:.2f} ns | {path.levels} "
                         f"| {path.routing / path.delay:.0%} | {brief(path.start, source)} to "
                         f"{brief(path.end, source)} |")
        lines.append("")
    else:
        lines.append("No endpoint is below 10% of its period.")
        lines.append("")

    lines.append(f"#### Loop path, {label}")
    lines.append("")
    loop_failure = None
    if not loop_cells:
        lines.append(f"No loop cells found: no cell of the routed netlist has `{arguments.loop}` in its name "
                     f"(the register file's LOOPBACK register aside), so no loop path was timed.")
        if arguments.expect_loop:
            loop_failure = "the loop is expected, but the routed netlist has no loop cells"
    elif not loop_paths:
        lines.append(f"{len(loop_cells)} loop cells, but no timed endpoint has its worst path through one of them.")
        loop_failure = f"{len(loop_cells)} loop cells and no endpoint on a loop path"
    else:
        lines.append(f"{len(loop_cells)} loop cells. Every endpoint whose worst path starts, passes or ends at a "
                     f"loop cell is counted here, and listed in `loop-paths.csv`.")
        lines.append("")
        lines.append("| Clock | Endpoints | Missing | Below 10% | Worst slack | Worst delay | Levels | Routing | Worst path |")
        lines.append("|---|---|---|---|---|---|---|---|---|")
        for clock, clock_paths in sorted(loop_paths.items()):
            worst = clock_paths[0]
            missing = sum(1 for path in clock_paths if path.slack < 0)
            near = sum(1 for path in clock_paths if 0 <= path.slack < NEAR * path.period)
            lines.append(f"| {short_clock(clock)} | {len(clock_paths)} | {missing} | {near} "
                         f"| {worst.slack / 1000:.3f} ns | {worst.delay / 1000:.3f} ns | {worst.levels} "
                         f"| {worst.routing / worst.delay:.0%} | {brief(worst.start, source)} to "
                         f"{brief(worst.end, source)} |")
    lines.append("")

    with open(os.path.join(run, "loop-paths.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for clock in sorted(loop_paths):
            for path in loop_paths[clock]:
                writer.writerow(csv_row(path, place, source))
    with open(os.path.join(run, "loop.json"), "w") as handle:
        json.dump({"cells": len(loop_cells),
                   "endpoints": sum(len(clock_paths) for clock_paths in loop_paths.values()),
                   "clocks": {short_clock(clock): {"endpoints": len(clock_paths),
                                                   "worst_slack_ns": round(clock_paths[0].slack / 1000, 3)}
                              for clock, clock_paths in loop_paths.items()}}, handle, indent=1)

    if crossings:
        lines.append("Longest paths between clocks (not judged here, see the crossing check):")
        lines.append("")
        lines.append("| From | To | Delay | nextpnr | Path |")
        lines.append("|---|---|---|---|---|")
        for (launch, capture), (delay, previous, pin, at, launch_clock, setup) in sorted(
                crossings.items(), key=lambda item: -item[1][0]):
            path = Path(design, previous, pin, at, launch_clock, setup)
            theirs = critical.get((f"posedge {name_of(launch)}", f"posedge {name_of(capture)}"))
            nextpnr = f"{theirs[0] / 1000:.2f} ns" if theirs else "-"
            lines.append(f"| {short_clock(name_of(launch))} | {short_clock(name_of(capture))} "
                         f"| {path.delay / 1000:.2f} ns | {nextpnr} | {brief(path.start, source)} to "
                         f"{brief(path.end, source)} |")
        lines.append("")
    if unclocked:
        lines.append(f"{unclocked} checked register inputs have no clock and were not timed.")
        lines.append("")

    text = "\n".join(lines)
    with open(os.path.join(run, "paths.md"), "w") as handle:
        handle.write(text)
    print(text)

    if loop_failure:
        print(f"report_paths.py: loop path group missing: {loop_failure}", file=sys.stderr)
    if failed:
        for clock, mine, theirs, verdict in checks:
            if verdict != "agrees":
                found = f"{mine.delay / 1000:.3f} ns, {'/'.join(mine.start)} -> {'/'.join(mine.end)}" if mine else "none"
                given = f"{theirs[0] / 1000:.2f} ns, {theirs[1]} -> {theirs[2]}" if theirs else "none"
                print(f"report_paths.py: {clock}: worst endpoint {found}; nextpnr {given}", file=sys.stderr)
        return 1
    return 1 if loop_failure else 0


def csv_row(path, place, source):
    start_unit, start_region = place(path.start)
    end_unit, end_region = place(path.end)
    return [path.clock, f"{path.period / 1000:.3f}", f"{path.slack / 1000:.3f}", f"{path.delay / 1000:.3f}",
            path.levels, f"{path.routing / path.delay:.3f}", start_unit, start_region, end_unit, end_region,
            "/".join(path.start), "/".join(path.end), source(path.start), source(path.end)]


def short_clock(name):
    return name.replace("$glbnet$", "")


def brief(pin, source):
    """A cell name cut before the suffixes that Yosys adds, with the RTL line of the cell."""
    name = re.split(r"_(?:TRELLIS|LUT4|CCU2C)", pin[0])[0]
    cut = "..." if name != pin[0] else ""
    where = source(pin).replace("rtl/", "")
    return f"`{name}{cut}/{pin[1]}`" + (f" ({where})" if where else "")


if __name__ == "__main__":
    sys.exit(main(sys.argv))
