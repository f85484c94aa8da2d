#!/usr/bin/env python3
"""Clock constraints and router setting for routing a placed netlist, and a check that routing used them.

usage: route_clocks.py PLACE_LOG > route_clocks.lpf
       route_clocks.py --router NAME PLACED_JSON OUT_JSON
       route_clocks.py --check PLACE_LOG ROUTE_LOG
"""
import json
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)")
CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")


def targets(text):
    found = {clock: float(target) for clock, _, target in FMAX.findall(text)}
    if not found:
        sys.exit("route_clocks.py: no clock report found")
    return found


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError as error:
        sys.exit(f"route_clocks.py: {error}")


if len(sys.argv) == 2:
    for clock, target in sorted(targets(read(sys.argv[1])).items()):
        print(f'FREQUENCY NET "{clock}" {target:.2f} MHz;')

elif len(sys.argv) == 5 and sys.argv[1] == "--router":
    # nextpnr keeps its settings in the netlist, and they win over the command line
    try:
        design = json.load(open(sys.argv[3]))
    except (OSError, ValueError) as error:
        sys.exit(f"route_clocks.py: cannot read {sys.argv[3]}: {error}")
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1 or "settings" not in tops[0]:
        sys.exit(f"route_clocks.py: {sys.argv[3]} has no single top module with settings")
    tops[0]["settings"]["router"] = sys.argv[2]
    json.dump(design, open(sys.argv[4], "w"))

elif len(sys.argv) == 4 and sys.argv[1] == "--check":
    # the routed run must time every clock of the placement against the same target
    text = read(sys.argv[3])
    if "Info: Routing complete." not in text:
        sys.exit("route_clocks.py: routing did not complete")
    placed, routed = targets(read(sys.argv[2])), targets(text[text.rindex("Info: Routing complete."):])
    constrained = dict((clock, float(target)) for clock, target in CONSTRAINED.findall(text))
    failed = False
    for clock, target in sorted(placed.items()):
        if routed.get(clock) is None or abs(routed[clock] - target) > 0.01 or clock not in constrained:
            print(f"route_clocks.py: {clock} was placed against {target:.2f} MHz but routed against "
                  f"{routed.get(clock)} MHz")
            failed = True
    for clock in sorted(set(routed) - set(placed)):
        print(f"route_clocks.py: {clock} is timed after routing only")
        failed = True
    if failed:
        sys.exit(1)
    print(f"route_clocks.py: {len(routed)} clocks routed against their placement targets")

else:
    sys.exit(__doc__)
