#!/usr/bin/env python3
"""Count each region's sites from the chip database and compare them with the units placed in it.

usage: check_floorplan.py [--before-review] [--netlist VARIANT=qru.json ...]
Without a netlist the unit estimates are used.
"""
import argparse
import collections
import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan

KINDS = ("TRELLIS_COMB", "DP16KD", "MULT18X18D")


def load_sites(path):
    if not os.path.isfile(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        environment = dict(os.environ, BELS_OUT=path)
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--run",
                                 os.path.join(os.path.dirname(__file__), "dump_bels.py")],
                                env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.isfile(path):
            sys.exit("check_floorplan.py: nextpnr could not list the device sites\n" + result.stderr[-2000:])
    return json.load(open(path))


def capacity(regions, sites):
    counts = {name: collections.Counter() for name in regions}
    for kind, x, y in sites:
        for name, rectangles in regions.items():
            if plan.contains(rectangles, x, y):
                counts[name][kind] += 1
                break
    return counts


def netlist_demand(path):
    netlist = json.load(open(path))
    modules = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(modules) != 1:
        sys.exit(f"check_floorplan.py: {path} has no single top module")
    # logic sites per cell: a carry cell and a distributed RAM cell each fill two LUT sites
    weights = {"LUT4": (0, 1), "CCU2C": (0, 2), "TRELLIS_DPR16X4": (0, 2), "DP16KD": (1, 1), "PDPW16KD": (1, 1), "MULT18X18D": (2, 1),
               "TRELLIS_FF": (3, 1)}
    demand = {name: [0, 0, 0, 0] for name in plan.REGIONS}
    unassigned = [0, 0, 0, 0]
    for name, cell in modules[0]["cells"].items():
        if cell["type"] not in weights:
            continue
        kind, weight = weights[cell["type"]]
        region = plan.unit_region(name)
        target = demand[region] if region else unassigned
        target[kind] += weight
    return {name: tuple(values) for name, values in demand.items()}, tuple(unassigned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before-review", action="store_true")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sites", default="build/device-sites.json")
    arguments = parser.parse_args()

    regions = plan.REGIONS_BEFORE_REVIEW if arguments.before_review else plan.REGIONS
    estimates = plan.ESTIMATES_BEFORE_REVIEW if arguments.before_review else plan.ESTIMATES
    counts = capacity(regions, load_sites(arguments.sites))

    demands = {}
    if arguments.netlist:
        for item in arguments.netlist:
            variant, path = item.split("=", 1)
            demands[variant], unassigned = netlist_demand(path)
            print(f"variant {variant}: cells outside every region: {unassigned[0]} LUTs, "
                  f"{unassigned[1]} EBRs, {unassigned[2]} multipliers, {unassigned[3]} flip-flops")
            flops = {name: values[3] for name, values in demands[variant].items()}
            print(f"variant {variant}: flip-flops per region {flops}")
    else:
        demands = estimates

    failed = False
    print(f"{'variant':8s}{'region':8s}{'LUTs need/have':>20s}{'EBRs need/have':>18s}{'mults need/have':>18s}"
          f"{'FFs need/have':>20s}")
    for variant, demand in demands.items():
        for name in regions:
            growth = plan.GROWTH.get(name, plan.SPARE)
            need = [round(value * growth) for value in demand[name]]
            have = [counts[name][kind] for kind in KINDS] + [counts[name]["TRELLIS_COMB"]]
            if len(need) < 4:
                need.append(0)
            short = [n > h for n, h in zip(need, have)]
            failed |= any(short)
            marks = ["!" if s else " " for s in short]
            print(f"{variant:8s}{name:8s}{need[0]:>11d}/{have[0]:<7d}{marks[0]}{need[1]:>9d}/{have[1]:<6d}{marks[1]}"
                  f"{need[2]:>9d}/{have[2]:<6d}{marks[2]}{need[3]:>11d}/{have[3]:<7d}{marks[3]}")
    print("floorplan budget:", "SHORT (marked !)" if failed else "fits")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
