#!/usr/bin/env python3
"""Check a routed placement against the floorplan.

usage: check_placement.py [PLACEMENT ...]    (placement.csv of flow/dump_placement.py, or its run folder)

Without a placement only the regions of flow/floorplan_regions.py are judged.
"""
import collections
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan

# flip-flops, RAMs and multipliers keep their register's or instance's name, so they are judged by
# their unit; a logic cell goes with its cluster and is judged by the region it was given
NAMED = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
JUDGED = NAMED + ("TRELLIS_COMB",)
SAMPLES = 5


def as_rectangles(rectangles):
    return [tuple(rectangle) for rectangle in rectangles]


def judge_plan():
    faults = []
    shell = {name: as_rectangles(rectangles) for name, rectangles in plan.SHELL.items()}
    dsp = as_rectangles(plan.REGIONS["dsp"])
    for antennas in (4, 2):
        regions = plan.regions(antennas)
        for name, rectangles in shell.items():
            if as_rectangles(regions.get(name, [])) != rectangles:
                faults.append(f"shell region {name} differs with {antennas} antennas")
        for name, rectangles in regions.items():
            if name in shell or name == "dsp":
                continue
            for x0, y0, x1, y1 in rectangles:
                corners = [(x0, y0), (x1, y0), (x0, y1), (x1, y1)]
                if not all(plan.contains(dsp, x, y) for x, y in corners):
                    faults.append(f"stripe {name} with {antennas} antennas leaves the dsp region")
    for x in range(plan.FIRST_ROW, 125):
        for y in range(plan.FIRST_ROW, plan.LAST_ROW + 1):
            owners = [name for name, rectangles in dict(shell, dsp=dsp).items() if plan.contains(rectangles, x, y)]
            if len(owners) > 1:
                faults.append(f"regions {' and '.join(owners)} overlap at ({x}, {y})")
                return faults
    return faults


def read_placement(path):
    if os.path.isdir(path):
        path = os.path.join(path, "placement.csv")
    rows = []
    with open(path) as handle:
        first = handle.readline()
        recorded = first.strip() == "x,y,type,region,rule,name"
        if not recorded:
            handle.seek(0)
        for number, line in enumerate(handle, 2 if recorded else 1):
            fields = line.rstrip("\n").split(",", 5 if recorded else 3)
            if len(fields) != (6 if recorded else 4) or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            if recorded:
                x, y, kind, region, rule, name = fields
            else:
                (x, y, kind, name), region, rule = fields, "", ""
            rows.append((int(x), int(y), kind, region, rule, name))
    record = os.path.join(os.path.dirname(path), "regions.json")
    regions, antennas = None, None
    if os.path.isfile(record):
        with open(record) as handle:
            content = json.load(handle)
        regions = {name: as_rectangles(rectangles) for name, rectangles in content["regions"].items()}
        antennas = content["antennas"]
    return path, rows, regions, antennas


def judge_placement(path, rows, regions, antennas):
    faults = []
    if regions is None:
        faults.append(f"{path}: no regions.json beside it, so the run did not use the floorplan")
        regions = {name: as_rectangles(rectangles) for name, rectangles in plan.REGIONS.items()}
        antennas = len({name[:name.index("]")] for *_, name in rows if name.startswith("chain[")})
    for name, rectangles in plan.SHELL.items():
        if regions.get(name) != as_rectangles(rectangles):
            faults.append(f"{path}: shell region {name} is not the one in flow/floorplan_regions.py")
    problems = collections.defaultdict(list)
    followed = collections.Counter()
    constrained = any(row[3] for row in rows)
    judged = 0
    for x, y, kind, recorded, rule, name in rows:
        if kind not in JUDGED:
            continue
        unit, unit_rule = plan.unit_rule(name, antennas)
        if unit == "dsp":
            unit = plan.chain_region(name, regions) or unit
        if recorded:
            region = recorded
            if rule == "unit" and unit_rule == "unit" and kind in NAMED and recorded != unit:
                problems[(unit, "given another region")].append(f"{name} ({recorded})")
            if rule != "unit":
                followed[rule] += 1
        elif unit_rule != "unit":
            continue
        elif constrained and kind in NAMED:
            problems[(unit, "given no region")].append(name)
            continue
        else:
            region = unit
        if region not in regions:
            problems[(region, "region unknown")].append(name)
            continue
        judged += 1
        if not plan.contains(regions[region], x, y):
            problems[(region, "placed outside")].append(f"{name} at ({x}, {y})")
    for (region, problem), names in sorted(problems.items(), key=str):
        faults.append(f"{path}: {len(names)} cells of region {region} {problem}, for example "
                      + "; ".join(names[:SAMPLES]))
    print(f"{path}: {judged} cells judged, {sum(len(names) for names in problems.values())} out of place; "
          f"cells that follow others by rule: {dict(sorted(followed.items()))}")
    return faults


def main():
    faults = judge_plan()
    placements = []
    for argument in sys.argv[1:]:
        try:
            placements.append(read_placement(argument))
        except (OSError, ValueError) as error:
            faults.append(f"cannot read {argument}: {error}")
    for path, rows, regions, antennas in placements:
        faults += judge_placement(path, rows, regions, antennas)
    shells = [{name: regions.get(name) for name in plan.SHELL} for _, _, regions, _ in placements if regions]
    if len(shells) > 1 and any(shell != shells[0] for shell in shells[1:]):
        faults.append("the placements used different shell regions")
    for fault in faults:
        print("FAIL", fault)
    print("placement check:", "fails" if faults else "passes",
          f"({len(placements)} placement{'s' if len(placements) != 1 else ''})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
