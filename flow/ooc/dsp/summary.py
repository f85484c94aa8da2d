#!/usr/bin/env python3
"""Print the figures of one out-of-context chain run and fail on a missed clock."""

import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def synthesis_cells(log):
    text = log.read_text()
    marker = text.rfind("=== design hierarchy ===")
    if marker < 0:
        fail(f"{log}: no design hierarchy statistics")
    cells = {}
    for line in text[marker:].splitlines():
        match = re.match(r"^\s+(\d+)\s+([A-Z][A-Z0-9_]+)\s*$", line)
        if match:
            cells[match.group(2)] = int(match.group(1))
    for name in ("LUT4", "TRELLIS_FF"):
        if name not in cells:
            fail(f"{log}: no {name} count in the statistics")
    return cells


def critical_path(log):
    lines = log.read_text().splitlines()
    starts = [n for n, line in enumerate(lines) if line.startswith("Info: Critical path report for clock 'clock'")]
    if not starts:
        fail(f"{log}: no critical path report for clock")
    path = []
    for line in lines[starts[-1] + 1:]:
        if not line.startswith("Info:") or "Max frequency" in line or line.strip() == "Info:":
            break
        text = line[len("Info: "):]
        if re.match(r"^\s*(clk-to-q|routing|logic|setup)\s", text) or "ns logic" in text:
            path.append(text)
    if not path:
        fail(f"{log}: empty critical path report")
    return path


def main():
    if len(sys.argv) != 2:
        fail("usage: summary.py RUN_DIRECTORY")
    run = Path(sys.argv[1])
    for name in ("synth.log", "pnr.log", "report.json"):
        if not (run / name).is_file():
            fail(f"{run / name} is missing")

    cells = synthesis_cells(run / "synth.log")
    report = json.loads((run / "report.json").read_text())
    try:
        clocks = {name: (float(entry["achieved"]), float(entry["constraint"]))
                  for name, entry in report["fmax"].items()}
        used = {name: int(entry["used"]) for name, entry in report["utilization"].items()}
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        fail(f"{run / 'report.json'}: unreadable ({error})")
    if "clock" not in clocks:
        fail(f"{run / 'report.json'}: no figure for clock")
    path = critical_path(run / "pnr.log")

    luts = cells["LUT4"] + 2 * cells.get("CCU2C", 0)
    print(f"run          {run}")
    for name, (achieved, constraint) in sorted(clocks.items()):
        print(f"fmax         {achieved:.2f} MHz against {constraint:.2f} MHz ({name})")
    print(f"synthesis    LUT4 {cells['LUT4']} + CCU2C {cells.get('CCU2C', 0)} (= {luts} LUT4),"
          f" FF {cells['TRELLIS_FF']}, MULT18X18D {cells.get('MULT18X18D', 0)},"
          f" DP16KD {cells.get('DP16KD', 0)}")
    print(f"packed       TRELLIS_COMB {used.get('TRELLIS_COMB', 0)}, TRELLIS_FF {used.get('TRELLIS_FF', 0)},"
          f" MULT18X18D {used.get('MULT18X18D', 0)}, DP16KD {used.get('DP16KD', 0)}")
    print("worst path")
    for line in path[:2] + ["..."] + path[-3:] if len(path) > 6 else path:
        print(f"  {line}")
    for name, (achieved, constraint) in sorted(clocks.items()):
        if achieved < constraint:
            fail(f"{name} at {achieved:.2f} MHz is below {constraint:.2f} MHz")
    print("PASS")


if __name__ == "__main__":
    main()
