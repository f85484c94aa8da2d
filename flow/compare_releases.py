#!/usr/bin/env python3
"""Per seed clocks, heap placement and route times of two release runs, as a markdown table.

usage: compare_releases.py BEFORE_CLONE AFTER_CLONE    (the folders flow/release.sh cloned into)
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


def cell(result, key):
    if result is None:
        return "no run"
    if key in ("sys", "conv"):
        return result[key] if result["routed"] and result[key] else "not routed"
    if key == "heap":
        return f"{result['heap']:.0f} s" if result["heap"] is not None else "none"
    return result["route"] or ("stopped" if not result["routed"] else "none")


def main():
    if len(sys.argv) != 3:
        sys.exit("compare_releases.py: usage: compare_releases.py BEFORE_CLONE AFTER_CLONE")
    names = [os.path.basename(os.path.normpath(path))[:7] for path in sys.argv[1:]]
    for path in sys.argv[1:]:
        if not os.path.isdir(os.path.join(path, "build")):
            sys.exit(f"compare_releases.py: {path} holds no build folder")
    print(f"| Run | sys {names[0]} | sys {names[1]} | conv {names[0]} | conv {names[1]} | heap {names[0]} | "
          f"heap {names[1]} | route {names[0]} | route {names[1]} |")
    print("|---|---|---|---|---|---|---|---|---|")
    for variant in ("A", "B"):
        for number in (1, 2, 3, 4):
            before, after = (seed(path, variant, number) for path in sys.argv[1:])
            print(f"| {variant} seed {number} | " + " | ".join(
                f"{cell(before, key)} | {cell(after, key)}" for key in ("sys", "conv", "heap", "route")) + " |")


if __name__ == "__main__":
    main()
