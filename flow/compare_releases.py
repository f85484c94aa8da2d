#!/usr/bin/env python3
"""Per seed clocks, heap placement and route times of two release runs, as a markdown table.

usage: compare_releases.py BEFORE AFTER_CLONE

AFTER_CLONE is a folder that flow/release.sh cloned into. BEFORE is such a folder, or the committed record
runs/release-SHORT.md of an earlier release, whose comparison table holds the figures of SHORT.
"""
import os
import re
import sys

FMAX = re.compile(r"Max frequency for clock\s+'\$glbnet\$(sys_clock|conv_clock)': ([\d.]+) MHz")
HEAP = re.compile(r"HeAP Placer Time: ([\d.]+)s")
ROUTE = re.compile(r"Router([12]) time ([\d.]+)s")


def seed(clone, variant, number):
    folder = os.path.join(clone, "build", variant, f"seed{number}")
    try:
        text = open(os.path.join(folder, "pnr.log"), errors="replace").read()
    except OSError:
        return None
    routed = "Info: Routing complete." in text
    clocks = dict(FMAX.findall(text[text.rindex("Info: Routing complete."):])) if routed else {}
    heap = HEAP.findall(text)
    routes = ROUTE.findall(text)
    return {"routed": routed, "sys": clocks.get("sys_clock"), "conv": clocks.get("conv_clock"),
            "heap": float(heap[-1]) if heap else None,
            "route": " + ".join(f"{float(t):.0f} s (router{r})" for r, t in routes) or None}


def from_record(path):
    """The columns of the release named by the record's file name in its comparison table, keyed by run."""
    short = re.match(r"release-(\w+)\.md$", os.path.basename(path))
    if not short:
        sys.exit(f"compare_releases.py: {path} is not named release-SHORT.md")
    short = short.group(1)
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        header = [field.strip() for field in line.strip().strip("|").split("|")]
        if header[0] == "Run" and f"sys {short}" in header:
            columns = {key: header.index(f"{key} {short}") for key in ("sys", "conv", "heap", "route")
                       if f"{key} {short}" in header}
            if len(columns) != 4:
                sys.exit(f"compare_releases.py: {path}: the table lacks a column of {short}")
            table = {}
            for row in lines[index + 2:]:
                if not row.startswith("|"):
                    break
                fields = [field.strip() for field in row.strip().strip("|").split("|")]
                table[fields[0]] = {key: fields[column] for key, column in columns.items()}
            if len(table) != 8:
                sys.exit(f"compare_releases.py: {path}: {len(table)} runs in the table of {short}, not 8")
            return short, table
    sys.exit(f"compare_releases.py: {path} has no comparison table with the columns of {short}")


def cell(result, key):
    if isinstance(result, dict) and "routed" not in result:
        return result[key]
    if result is None:
        return "no run"
    if key in ("sys", "conv"):
        return result[key] if result["routed"] and result[key] else "not routed"
    if key == "heap":
        return f"{result['heap']:.0f} s" if result["heap"] is not None else "none"
    return result["route"] or ("stopped" if not result["routed"] else "none")


def main():
    if len(sys.argv) != 3:
        sys.exit("compare_releases.py: usage: compare_releases.py BEFORE AFTER_CLONE")
    before_path, after_path = sys.argv[1:]
    record = None
    if os.path.isfile(before_path):
        before_name, record = from_record(before_path)
    else:
        before_name = os.path.basename(os.path.normpath(before_path))[:7]
        if not os.path.isdir(os.path.join(before_path, "build")):
            sys.exit(f"compare_releases.py: {before_path} holds no build folder")
    after_name = os.path.basename(os.path.normpath(after_path))[:7]
    if not os.path.isdir(os.path.join(after_path, "build")):
        sys.exit(f"compare_releases.py: {after_path} holds no build folder")
    names = [before_name, after_name]
    print(f"| Run | sys {names[0]} | sys {names[1]} | conv {names[0]} | conv {names[1]} | heap {names[0]} | "
          f"heap {names[1]} | route {names[0]} | route {names[1]} |")
    print("|---|---|---|---|---|---|---|---|---|")
    for variant in ("A", "B"):
        for number in (1, 2, 3, 4):
            run = f"{variant} seed {number}"
            before = record[run] if record is not None else seed(before_path, variant, number)
            after = seed(after_path, variant, number)
            print(f"| {run} | " + " | ".join(
                f"{cell(before, key)} | {cell(after, key)}" for key in ("sys", "conv", "heap", "route")) + " |")


if __name__ == "__main__":
    main()
