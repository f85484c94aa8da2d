#!/usr/bin/env python3
"""Sum router2's congestion heatmaps over its last iterations, by floorplan region, tile and unit.

usage: congestion.py PREFIX ITERATIONS REGIONS_JSON [PLACED_JSON]

PREFIX is the --router2-heatmap prefix of the run. The coordinate files hold one row per column x of the
grid and one value per row y, the overused wires whose driving tile is there; the net files one line per
net. A placed netlist adds the units whose cells sit in the most congested tiles.
"""
import collections
import csv
import glob
import json
import re
import sys


def fail(message):
    sys.exit(f"congestion.py: {message}")


def iterations(prefix, kind):
    found = {}
    for path in glob.glob(f"{prefix}_congestion_by_{kind}_*.csv"):
        match = re.search(r"_(\d+)\.csv$", path)
        if match:
            found[int(match.group(1))] = path
    if not found:
        fail(f"no congestion-by-{kind} heatmaps at {prefix}")
    return found


def unit(name):
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.split(r"_TRELLIS|_LUT4|_CCU2|_PFUMX|_L6MUX|_DPR16|\$", name)[0]
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else parts[0]


def region_of(regions, x, y):
    owners = [name for name, rectangles in regions.items()
              if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)]
    stripes = [name for name in owners if name not in ("dsp", "bottom")]
    return "/".join(stripes or owners) or "none"


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: congestion.py PREFIX ITERATIONS REGIONS_JSON [PLACED_JSON]")
    prefix, count = sys.argv[1], int(sys.argv[2])
    regions = json.load(open(sys.argv[3]))["regions"]
    by_coordinate, by_net = iterations(prefix, "coordinate"), iterations(prefix, "net")
    last = sorted(by_coordinate)[-count:]
    if any(i not in by_net for i in last):
        fail("coordinate and net heatmaps do not cover the same iterations")

    tiles = collections.Counter()
    for i in last:
        with open(by_coordinate[i]) as handle:
            for x, row in enumerate(csv.reader(handle)):
                for y, value in enumerate(cell for cell in row if cell != ""):
                    if not value.isdigit():
                        fail(f"unparsed value {value!r} in {by_coordinate[i]}")
                    if int(value):
                        tiles[(x, y)] += int(value)
    nets = collections.Counter()
    for i in last:
        with open(by_net[i]) as handle:
            for row in csv.reader(handle):
                if len(row) != 2 or not row[1].isdigit():
                    fail(f"unparsed line {row!r} in {by_net[i]}")
                nets[unit(row[0])] += int(row[1])
    total = sum(tiles.values())
    if total == 0:
        fail("no overuse in the chosen iterations")

    print(f"iterations {last[0]} to {last[-1]}, {total} overused wire-iterations, {sum(nets.values())} by net")
    print("\n| region | overuse | share |\n|---|---:|---:|")
    by_region = collections.Counter()
    for (x, y), value in tiles.items():
        by_region[region_of(regions, x, y)] += value
    for name, value in by_region.most_common(8):
        print(f"| {name} | {value} | {100 * value / total:.0f}% |")

    hot = [tile for tile, _ in tiles.most_common(20)]
    print("\n| tile | overuse | region |\n|---|---:|---|")
    for x, y in hot[:10]:
        print(f"| X{x}/Y{y} | {tiles[(x, y)]} | {region_of(regions, x, y)} |")

    print("\n| unit of the overused nets | overuse | share |\n|---|---:|---:|")
    for name, value in nets.most_common(12):
        print(f"| {name} | {value} | {100 * value / sum(nets.values()):.0f}% |")

    if len(sys.argv) == 5:
        design = json.load(open(sys.argv[4]))
        tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1:
            fail(f"{sys.argv[4]} has no single top module")
        cells = collections.Counter()
        hot_set = set(hot)
        for name, cell in tops[0]["cells"].items():
            match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match and (int(match.group(1)), int(match.group(2))) in hot_set and cell["type"] == "TRELLIS_COMB":
                cells[unit(name)] += 1
        print(f"\n| unit of the logic cells in the {len(hot)} hottest tiles | cells |\n|---|---:|")
        for name, value in cells.most_common(8):
            print(f"| {name} | {value} |")


if __name__ == "__main__":
    main()
