#!/usr/bin/env python3
"""Read the synthesis cell counts and compare them with the device and the unit estimates."""
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
ESTIMATE = {"A": {"LUT4": 52600, "DP16KD": 122, "MULT18X18D": 100},
            "B": {"LUT4": 47000, "DP16KD": 118, "MULT18X18D": 92}}

if len(sys.argv) != 3 or sys.argv[1] not in ESTIMATE:
    sys.exit("check_synth.py: usage: check_synth.py A|B utilization.txt")
variant, path = sys.argv[1], sys.argv[2]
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
sys.exit(1 if failed else 0)
