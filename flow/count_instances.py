#!/usr/bin/env python3
"""LUTs and flip-flops of two synthesized netlists by top-level instance, with the change.

usage: count_instances.py BEFORE.json AFTER.json

Counts as flow/count_resources.py does (LUT4 one, CCU2C two, TRELLIS_DPR16X4 four). Cells named without a
hierarchy are the top level's own, and instance indices are merged (chain[0] to chain[3] as chain[]).
"""
import collections
import json
import re
import sys

WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 4}


def count(path):
    netlist = json.load(open(path))
    top = netlist["modules"]["qru_top"]
    luts, flops = collections.Counter(), collections.Counter()
    for name, cell in top["cells"].items():
        key = re.sub(r"\[\d+\]", "[]", name.split(".")[0]) if "." in name else "(top level)"
        luts[key] += WEIGHT.get(cell["type"], 0)
        flops[key] += cell["type"] == "TRELLIS_FF"
    return luts, flops


def main():
    if len(sys.argv) != 3:
        sys.exit("count_instances.py: usage: count_instances.py BEFORE.json AFTER.json")
    (luts_before, flops_before), (luts_after, flops_after) = (count(path) for path in sys.argv[1:])
    print("| Instance | LUTs before | LUTs after | Change | Flip-flops before | Flip-flops after | Change |")
    print("|---|---|---|---|---|---|---|")
    keys = sorted(set(luts_before) | set(luts_after))
    for key in keys + ["design"]:
        if key == "design":
            values = [sum(luts_before.values()), sum(luts_after.values()),
                      sum(flops_before.values()), sum(flops_after.values())]
        else:
            values = [luts_before[key], luts_after[key], flops_before[key], flops_after[key]]
        if values[0] == values[1] and values[2] == values[3]:
            continue
        print(f"| {key} | {values[0]:,} | {values[1]:,} | {values[1] - values[0]:+,} | {values[2]:,} | {values[3]:,} "
              f"| {values[3] - values[2]:+,} |")


if __name__ == "__main__":
    main()
