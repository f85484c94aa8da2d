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
missing = [cell for cell in DEVICE if cell not in counts]
if "LUT4" in missing:
    sys.exit(f"check_synth.py: no LUT4 count in {path}; the report format is not understood")

failed = False
print(f"variant {variant}: cell   used   device  estimate")
for cell, capacity in DEVICE.items():
    used = counts.get(cell, 0)
    estimate = ESTIMATE[variant].get(cell, "")
    print(f"  {cell:12s} {used:7d} {capacity:7d} {estimate!s:>8s}")
    if used > capacity:
        failed = True
        print(f"check_synth.py: {cell} over the device capacity")
sys.exit(1 if failed else 0)
