#!/usr/bin/env python3
"""Routed connections longer than half the die on paths with less than a tenth of their period in slack.

usage: long_hops.py RUN [RUN ...] [--label NAME ...] [--slack SHARE] [--through PATTERN ...] [--csv FILE]
                    [--markdown FILE]

A connection runs from a net's driver to one of its sinks. Its length is the distance between the two
bels, counted as a share of the die: columns over 126 plus rows over 95, so that half the width (63
columns), half the height (47.5 rows) or any mix of them adding to one half is the limit. Its slack is
the least slack of any register-to-register path of one clock through it, from the routed SDF at the
slow corner, as flow/report_paths.py times them. A connection is listed when its slack is below a tenth
of the period, or the share that --slack gives. A connection whose driver or sink cell matches a --through
pattern (fnmatch) is listed whatever its length and slack, to follow a named hop from run to run. A
connection from or to a loop cell (as flow/report_paths.py names them) is listed when it is longer than half
the die, whatever its slack, and every run gets a line on its loop connections, or on finding no loop cells.
The run fails when it has loop cells but none of their connections is timed, and with --expect-loop when it
has no loop cells.
"""
import argparse
import csv
import fnmatch
import json
import os
import sys
from collections import defaultdict

from check_hold import SLOW, Design, InputError, late, read_regions, region_at, unit_of
from report_paths import (LOOP, NEAR, build_graph, endpoints, is_loop_cell, launches, latest_arrivals, read_periods,
                          topological_order)

COLUMNS, ROWS = 126, 95
LIMIT = 0.5


def die_share(first, second):
    return abs(first[0] - second[0]) / COLUMNS + abs(first[1] - second[1]) / ROWS


def clock_names(design, periods, found):
    names = {}
    for (cell, _), root, _, _, _, clock_port in found:
        if root in names:
            continue
        net = design.net_of(cell, clock_port)
        known = sorted(set(net.names if net else ()) & periods.keys())
        names[root] = known[0] if len(known) == 1 else design.clock_name(root)
    return names


def connection_slacks(design, periods):
    """Least slack of every driver-to-sink connection over the same-clock paths through it."""
    fanout = build_graph(design)
    order = topological_order(fanout)
    found, _ = endpoints(design)
    names = clock_names(design, periods, found)
    by_root = defaultdict(list)
    for entry in found:
        by_root[entry[1]].append(entry)

    worst = {}
    for (root, edge), sources in launches(design).items():
        clock = names.get(root)
        if clock not in periods or root not in by_root:
            continue
        period = periods[clock]
        arrival, _ = latest_arrivals(order, fanout, sources)

        required = {}
        for pin, _, capture_edge, capture_at, setup, _ in by_root[root]:
            if pin not in arrival:
                continue
            share = 1.0 if capture_edge == edge else 0.5
            required[pin] = min(required.get(pin, float("inf")), capture_at + share * period - setup)
        for pin in reversed(order):
            for target, delay in fanout.get(pin, ()):
                if target in required:
                    at = required[target] - delay
                    if at < required.get(pin, float("inf")):
                        required[pin] = at

        for net in design.nets.values():
            if net.driver is None or net.driver not in arrival:
                continue
            for user in net.users:
                if user not in required:
                    continue
                slack = required[user] - arrival[net.driver] - late(design.interconnect[net.driver + user], SLOW)
                key = net.driver + user
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, clock, period)
    return worst


def long_hops(run, label, near=NEAR, through=(), loop=LOOP):
    periods = read_periods(os.path.join(run, "report.json"))
    design = Design(os.path.join(run, "routed.json"), os.path.join(run, "routed.sdf"))
    regions, _ = read_regions(run)
    loop_cells = {name for name in design.cells if is_loop_cell(name, loop)}
    loop_slacks = []
    rows = []
    for (driver, driver_port, sink, sink_port), (slack, clock, period) in connection_slacks(design, periods).items():
        start, end = design.cells[driver].location, design.cells[sink].location
        named = any(fnmatch.fnmatchcase(cell, pattern) for pattern in through for cell in (driver, sink))
        on_loop = driver in loop_cells or sink in loop_cells
        if on_loop:
            loop_slacks.append(slack)
        if start is None or end is None:
            continue
        if not named and not (on_loop and die_share(start, end) > LIMIT) and (
                slack >= near * period or die_share(start, end) <= LIMIT):
            continue
        net = design.net_of(driver, driver_port)
        wire = late(design.interconnect[(driver, driver_port, sink, sink_port)], SLOW)
        long = slack < near * period and die_share(start, end) > LIMIT
        rows.append({"run": label, "clock": clock, "net": net.name if net else driver, "long": long, "loop": on_loop,
                     "slack_ns": slack / 1000,
                     "wire_ns": wire / 1000, "share": die_share(start, end),
                     "driver": f"{driver}/{driver_port}", "driver_xy": f"{start[0]},{start[1]}",
                     "driver_unit": unit_of(driver), "driver_region": region_at(regions, start),
                     "sink": f"{sink}/{sink_port}", "sink_xy": f"{end[0]},{end[1]}",
                     "sink_unit": unit_of(sink), "sink_region": region_at(regions, end)})
    loop_summary = {"cells": len(loop_cells), "connections": len(loop_slacks),
                    "worst_slack_ns": min(loop_slacks) / 1000 if loop_slacks else None}
    return sorted(rows, key=lambda row: row["slack_ns"]), loop_summary


def by_net(rows):
    """One line per run and net, with its number of long sinks and its worst connection."""
    nets = {}
    for row in rows:
        key = (row["run"], row["net"])
        if key not in nets:
            nets[key] = dict(row, sinks=0)
        nets[key]["sinks"] += 1
    return sorted(nets.values(), key=lambda row: (row["run"], row["slack_ns"]))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+", help="place and route folders with routed.json, routed.sdf and report.json")
    parser.add_argument("--label", action="append", default=[], help="name of each run, in order")
    parser.add_argument("--slack", type=float, default=NEAR, help="share of the period below which a path counts")
    parser.add_argument("--through", action="append", default=[],
                        help="cell name pattern whose connections are listed whatever their length and slack")
    parser.add_argument("--csv", help="every long connection, one a line")
    parser.add_argument("--markdown", help="table by net")
    parser.add_argument("--expect-loop", action="store_true", help="fail when a run has no loop cells")
    parser.add_argument("--loop", default=LOOP, help=f"text in the name of every loop cell, {LOOP} by default")
    arguments = parser.parse_args(argv[1:])

    rows = []
    missing = []
    for index, run in enumerate(arguments.runs):
        label = arguments.label[index] if index < len(arguments.label) else os.path.relpath(run)
        try:
            found, loop = long_hops(run, label, arguments.slack, arguments.through, arguments.loop)
        except (OSError, InputError) as error:
            print(f"long_hops.py: {run}: {error}", file=sys.stderr)
            return 2
        long = [row for row in found if row["long"]]
        others = len([row for row in found if not row["long"]])
        print(f"{label}: {len(long)} connections over half the die with less than {arguments.slack:.0%} slack, "
              f"on {len({row['net'] for row in long})} nets" + (f", and {others} other connections through the "
                                                                   f"named cells or on the loop" if others else ""))

        loop_long = [row for row in found if row["loop"] and row["share"] > LIMIT]
        if not loop["cells"]:
            print(f"{label}: loop: no loop cells found (no cell name contains {arguments.loop})")
            if arguments.expect_loop:
                missing.append(f"{label} has no loop cells")
        elif not loop["connections"]:
            print(f"{label}: loop: {loop['cells']} loop cells, but none of their connections lies on a timed path")
            missing.append(f"{label} has loop cells without timed connections")
        else:
            print(f"{label}: loop: {loop['cells']} loop cells, {loop['connections']} timed connections, "
                  f"{len(loop_long)} over half the die, worst slack {loop['worst_slack_ns']:.2f} ns")
        rows += found

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            fields = ["run", "clock", "net", "long", "loop", "slack_ns", "wire_ns", "share", "driver", "driver_xy", "driver_unit",
                      "driver_region", "sink", "sink_xy", "sink_unit", "sink_region"]
            writer = csv.DictWriter(handle, fieldnames=fields)
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value
                                 for key, value in row.items()})

    table = ["| Run | Clock | Net | Sinks | Slack | Wire | Share | From (region) | To (region) |",
             "|---|---|---|---|---|---|---|---|---|"]
    for row in by_net(rows):
        marker = " (loop)" if row["loop"] else ""
        table.append(f"| {row['run']} | {row['clock'].replace('$glbnet$', '')} | `{row['net']}`{marker} | {row['sinks']} "
                     f"| {row['slack_ns']:.2f} ns | {row['wire_ns']:.2f} ns | {row['share']:.2f} "
                     f"| {row['driver_unit']} ({row['driver_region']}, {row['driver_xy']}) "
                     f"| {row['sink_unit']} ({row['sink_region']}, {row['sink_xy']}) |")
    if arguments.markdown:
        with open(arguments.markdown, "w") as handle:
            handle.write("\n".join(table) + "\n")
    else:
        print("\n".join(table))
    if missing:
        print(f"long_hops.py: loop hops missing: {'; '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
