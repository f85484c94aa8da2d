#!/usr/bin/env python3
"""Read the synthesis cell counts and compare them with the device and the unit estimates, and the growth
since the baseline release of the units that the gain and received power touch, and of the instances that
they add, with a tenth of the touched units."""
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_resources  # noqa: E402

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
ESTIMATE = {"A": {"LUT4": 52600, "DP16KD": 122, "MULT18X18D": 100},
            "B": {"LUT4": 47000, "DP16KD": 118, "MULT18X18D": 92}}

BASELINE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "resource_baseline.csv")
GROWTH_SHARE = 0.1

if len(sys.argv) not in (3, 4) or sys.argv[1] not in ESTIMATE:
    sys.exit("check_synth.py: usage: check_synth.py A|B utilization.txt [netlist, qru.json beside it by default]")
variant, path = sys.argv[1], sys.argv[2]
netlist = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.path.dirname(path), "qru.json")
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"check_synth.py: cannot read {path}: {error}")

# the last statistics block is the top level with its hierarchy flattened
blocks = text.split("=== ")
counts = {}
for line in blocks[-1].splitlines():
    match = re.match(r"\s+(\d+)\s+(?:[\d.]+\s+)?\$?(\w+)\s*$", line) or re.match(r"\s+(\w+)\s+(\d+)\s*$", line)
    if not match:
        continue
    first, second = match.groups()
    number, cell = (int(first), second) if first.isdigit() else (int(second), first)
    counts[cell] = number
if "LUT4" not in counts:
    sys.exit(f"check_synth.py: no LUT4 count in {path}; the report format is not understood")

luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 2 * counts.get("TRELLIS_DPR16X4", 0)
ebrs = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
rows = [("LUT sites", luts, DEVICE["LUT4"], ESTIMATE[variant]["LUT4"]),
        ("flip-flops", counts.get("TRELLIS_FF", 0), DEVICE["TRELLIS_FF"], ""),
        ("EBRs", ebrs, DEVICE["DP16KD"], ESTIMATE[variant]["DP16KD"]),
        ("multipliers", counts.get("MULT18X18D", 0), DEVICE["MULT18X18D"], ESTIMATE[variant]["MULT18X18D"])]

failed = False
print(f"variant {variant}: LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)}, "
      f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}")
print(f"{'':14s}{'used':>8s}{'device':>8s}{'estimate':>10s}")
for name, used, capacity, estimate in rows:
    print(f"  {name:12s}{used:8d}{capacity:8d}{estimate!s:>10s}")
    if used > capacity:
        failed = True
        print(f"check_synth.py: {name} over the device capacity")

# growth over the baseline, against a tenth of the touched units there
try:
    rows = [row for row in csv.DictReader(line for line in open(BASELINE) if not line.startswith("#"))
            if row["variant"] == variant]
except (OSError, KeyError) as error:
    sys.exit(f"check_synth.py: cannot read {BASELINE}: {error}")
baseline = {row["unit"]: {resource: int(row[resource]) for resource in count_resources.RESOURCES} for row in rows}
if any(unit not in baseline for unit in ("touched", "checked", "design")):
    sys.exit(f"check_synth.py: {BASELINE} has no touched, checked and design rows for variant {variant}")
now = count_resources.count(netlist)

# known misses: "synth growth-VARIANT-RESOURCE LIMIT reason" in tests/known_misses.txt
KNOWN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "known_misses.txt")
known_growth = {}
if os.path.isfile(KNOWN):
    for line in open(KNOWN):
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "synth" and fields[1].startswith("growth-"):
            if not fields[2].isdigit():
                sys.exit(f"check_synth.py: {KNOWN}: the limit of {fields[1]} is not a whole number")
            known_growth[fields[1]] = int(fields[2])

# the checked growth is that of the touched units and of the instances that the change adds beside them, so
# that other work on the design does not count against it; the whole design's growth is shown beside it
print(f"growth over the baseline ({os.path.basename(BASELINE)}), allowed a tenth of the touched units")
print(f"  {'':12s}{'baseline':>10s}{'now':>10s}{'growth':>10s}{'allowed':>10s}{'design':>10s}")
for resource, label in (("luts", "LUTs"), ("ebrs", "EBRs"), ("multipliers", "multipliers")):
    growth = now["checked"][resource] - baseline["checked"][resource]
    design_growth = now["design"][resource] - baseline["design"][resource]
    allowed = GROWTH_SHARE * baseline["touched"][resource]
    print(f"  {label:12s}{baseline['checked'][resource]:10d}{now['checked'][resource]:10d}{growth:10d}"
          f"{allowed:10.1f}{design_growth:10d}")
    if growth > allowed:
        # a listed miss holds only up to the growth it was listed with, so that it cannot get worse unseen
        listed = known_growth.get(f"growth-{variant}-{resource}")
        if listed is not None and growth <= listed:
            print(f"check_synth.py: {label} grew by {growth}, more than a tenth of the touched units "
                  f"({allowed:.1f}); known miss listed at {listed} in {os.path.basename(KNOWN)}, not counted")
            continue
        failed = True
        print(f"check_synth.py: {label} grew by {growth}, more than a tenth of the touched units ({allowed:.1f})")
sys.exit(1 if failed else 0)
