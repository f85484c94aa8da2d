#!/usr/bin/env python3
"""Legaliser calls per floorplan region and heap iteration, from a placement run with --debug-placer.

usage: legaliser_calls.py RUN_DIR [RUN_DIR ...] [--label LABEL ...] [--markdown FILE]

RUN_DIR holds place.log (written with --debug-placer) and placed.json, whose cells carry the
FLOORPLAN_REGION attribute set by flow/floorplan.py. Exits 1 when a region takes more than half of the
calls of an iteration, and 2 when a log or netlist can't be read or holds no heap iteration."""
import argparse
import collections
import json
import re
import sys

CALL = re.compile(r"^Info:\s+Legalising (\S+) \(")
ITERATION = re.compile(r"^Info:\s+at iteration #(\d+), type ALL: .*legal = (\d+); time = ([\d.]+)s")
TOTAL = re.compile(r"^Info: HeAP Placer Time: ([\d.]+)s")
MOST = 0.5

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+")
parser.add_argument("--label", nargs="*", default=[])
parser.add_argument("--markdown")
args = parser.parse_args()
labels = args.label + args.runs[len(args.label):]


def regions_of(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f"legaliser_calls.py: cannot read {path}: {error}")
    module = next(iter(design["modules"].values()))
    return {name: str(cell.get("attributes", {}).get("FLOORPLAN_REGION", "none"))
            for name, cell in module["cells"].items()}


def iterations_of(path, regions):
    found = []
    calls = collections.Counter()
    cells = collections.Counter()
    seen = set()
    total = None
    try:
        log = open(path, errors="replace")
    except OSError as error:
        sys.exit(f"legaliser_calls.py: cannot read {path}: {error}")
    for line in log:
        match = CALL.match(line)
        if match:
            region = regions.get(match.group(1), "unknown")
            calls[region] += 1
            if match.group(1) not in seen:
                seen.add(match.group(1))
                cells[region] += 1
            continue
        match = ITERATION.match(line)
        if match:
            found.append((int(match.group(1)), int(match.group(2)), float(match.group(3)), calls, cells))
            calls = collections.Counter()
            cells = collections.Counter()
            seen = set()
            continue
        match = TOTAL.match(line)
        if match:
            total = float(match.group(1))
    if not found:
        sys.exit(f"legaliser_calls.py: no heap iteration in {path} (was it placed with --debug-placer?)")
    if not any(sum(item[3].values()) for item in found):
        sys.exit(f"legaliser_calls.py: no legaliser call in {path} (was it placed with --debug-placer?)")
    return found, total


out = []
status = 0
for label, run in zip(labels, args.runs):
    regions = regions_of(f"{run}/placed.json")
    found, total = iterations_of(f"{run}/place.log", regions)
    heap = f"{total:.0f} s" if total is not None else "not finished"
    out.append(f"### {label}\n")
    out.append(f"Heap placement {heap}, {len(found)} iterations.\n")
    out.append("| Iteration | Time | Legal wirelength | Calls | Extra calls | Largest region by calls | Its share | "
               "Largest by extra calls |")
    out.append("|---|---|---|---|---|---|---|---|")
    for number, legal, seconds, calls, cells in found:
        count = sum(calls.values())
        extra = {region: calls[region] - cells[region] for region in calls}
        region, most = calls.most_common(1)[0]
        share = most / count
        churn, churned = max(extra.items(), key=lambda item: item[1])
        flag = " (over half)" if share > MOST else ""
        if share > MOST:
            status = 1
        out.append(f"| {number} | {seconds:.0f} s | {legal:,} | {count:,} | {sum(extra.values()):,} | {region} "
                   f"({most:,}) | {share:.0%}{flag} | {churn} ({churned:,}) |")
    out.append("")

text = "\n".join(out)
print(text)
if args.markdown:
    open(args.markdown, "w").write(text + "\n")
sys.exit(status)
