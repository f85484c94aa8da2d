#!/usr/bin/env python3
"""Summarize a nextpnr report: achieved frequency of every clock, utilization and the worst paths."""
import json
import re
import sys

KEY_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "TRELLIS_IO",
             "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "ECLKSYNCB", "CLKDIVF", "DELAYF")

if len(sys.argv) < 2:
    sys.exit("report_pnr.py: usage: report_pnr.py report.json [pnr.log]")
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"report_pnr.py: cannot read {sys.argv[1]}: {error}")
for section in ("fmax", "utilization", "critical_paths"):
    if section not in report:
        sys.exit(f"report_pnr.py: {sys.argv[1]} has no {section} section")
if not report["fmax"]:
    sys.exit("report_pnr.py: no clock was analysed")

failed = False
print(f"{'clock':48s} {'achieved':>9s} {'target':>9s}")
for clock, figures in sorted(report["fmax"].items()):
    achieved, target = figures["achieved"], figures["constraint"]
    verdict = "met" if achieved >= target else "MISSED"
    failed |= achieved < target
    print(f"{clock:48s} {achieved:9.2f} {target:9.2f}  {verdict}")

print()
for cell in KEY_CELLS:
    figures = report["utilization"].get(cell)
    if figures:
        print(f"{cell:14s} {figures['used']:7d} of {figures['available']:7d}")

print()
for path in report["critical_paths"]:
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    start = steps[0]["from"]["cell"] if steps else "?"
    end = steps[-1]["to"]["cell"] if steps else "?"
    print(f"{path['from']} -> {path['to']}: {total:.2f} ns, {len(steps)} steps, {start} -> {end}")

if len(sys.argv) > 2:
    try:
        log = open(sys.argv[2]).read()
    except OSError as error:
        sys.exit(f"report_pnr.py: cannot read {sys.argv[2]}: {error}")
    match = re.findall(r"Program finished normally|ERROR: .*", log)
    if not match:
        sys.exit("report_pnr.py: the log has no final status line")
    print()
    print(match[-1])
    failed |= match[-1].startswith("ERROR")

sys.exit(1 if failed else 0)
