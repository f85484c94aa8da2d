#!/usr/bin/env python3
"""Draw a small PNG of the placement, one colour per unit, with the floorplan regions outlined.

usage: placement_picture.py PLACEMENT picture.png [--regions REGIONS_JSON] [--overuse HEATMAP ...]

PLACEMENT is the placement.csv of flow/dump_placement.py or a placed netlist. With --overuse the cells are
drawn in grey and each tile's overused wires, summed over router2's congestion-by-coordinate heatmaps, in
red, darker with more.
"""
import json
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_regions as plan

COLUMNS, ROWS, SCALE = 127, 96, 4
UNITS = [("chain[", "rx", (220, 60, 60)), ("chain[", "tx", (240, 150, 40)), ("chain[", "", (200, 100, 100)),
         ("uplink.", "", (60, 120, 220)), ("downlink.", "", (60, 180, 90)), ("memory.", "", (120, 200, 60)),
         ("port", "", (160, 80, 200)), ("adc.", "", (230, 210, 40)), ("dac.", "", (40, 200, 200)),
         ("timer.", "", (120, 60, 30)), ("registers.", "", (90, 90, 90))]
OTHER = (180, 180, 180)
OUTLINE = {"dsp": (0, 0, 0), "top": (30, 60, 150), "slots": (30, 60, 150), "bottom": (20, 110, 50),
           "control": (90, 40, 10), "timer": (150, 60, 0), "left": (150, 130, 0), "right": (0, 120, 120)}
STRIPE = (120, 120, 120)


def colour(name):
    for prefix, part, rgb in UNITS:
        if name.startswith(prefix) and (not part or f".{part}" in name or f"{part}_" in name):
            return rgb
    return OTHER


def cells(path):
    if path.endswith(".json"):
        design = json.load(open(path))
        tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            sys.exit(f"placement_picture.py: {path} has no single top module")
        for name, cell in tops[0]["cells"].items():
            match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
            if match:
                yield int(match.group(1)), int(match.group(2)), cell["type"], name
        return
    with open(path) as handle:
        for line in handle:
            if line.startswith("x,y,type"):
                continue
            fields = line.rstrip("\n").split(",")
            yield int(fields[0]), int(fields[1]), fields[2], fields[-1]


def overuse(paths):
    tiles = {}
    for path in paths:
        with open(path) as handle:
            for x, row in enumerate(handle):
                for y, value in enumerate(v for v in row.strip().split(",") if v != ""):
                    if not value.isdigit():
                        sys.exit(f"placement_picture.py: unparsed value {value!r} in {path}")
                    if int(value):
                        tiles[(x, y)] = tiles.get((x, y), 0) + int(value)
    if not tiles:
        sys.exit("placement_picture.py: no overuse in the heatmaps")
    return tiles


def main():
    arguments = sys.argv[1:]
    heatmaps, record = [], None
    if "--overuse" in arguments:
        heatmaps = arguments[arguments.index("--overuse") + 1:]
        arguments = arguments[:arguments.index("--overuse")]
    if "--regions" in arguments:
        record = arguments[arguments.index("--regions") + 1]
        del arguments[arguments.index("--regions"):arguments.index("--regions") + 2]
    if len(arguments) != 2 or ("--overuse" in sys.argv and not heatmaps):
        sys.exit("placement_picture.py: usage: placement_picture.py PLACEMENT picture.png "
                 "[--regions REGIONS_JSON] [--overuse HEATMAP ...]")
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    count = 0
    for x, y, kind, name in cells(arguments[0]):
        if kind in ("TRELLIS_IO", "DCCA"):
            continue
        rgb = (200, 200, 200) if heatmaps else colour(name)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
        count += 1
    if count == 0:
        sys.exit("placement_picture.py: no placed cells")

    if heatmaps:
        tiles = overuse(heatmaps)
        peak = max(tiles.values())
        for (x, y), value in tiles.items():
            shade = int(200 * (1 - value / peak))
            for dy in range(SCALE):
                for dx in range(SCALE):
                    if y * SCALE + dy < height and x * SCALE + dx < width:
                        pixels[y * SCALE + dy][x * SCALE + dx] = (255, shade, shade)

    # the regions in force for this run, or the plan's when the run had none
    record = record or os.path.join(os.path.dirname(os.path.abspath(arguments[0])), "regions.json")
    regions = json.load(open(record))["regions"] if os.path.isfile(record) else plan.REGIONS
    for name in sorted(regions, key=lambda region: region in OUTLINE):
        rgb = OUTLINE.get(name, STRIPE)
        for x0, y0, x1, y1 in regions[name]:
            left, top, right, bottom = x0 * SCALE, y0 * SCALE, (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
            for x in range(left, right + 1):
                pixels[top][x] = pixels[bottom][x] = rgb
            for y in range(top, bottom + 1):
                pixels[y][left] = pixels[y][right] = rgb
    raw = b"".join(b"\0" + bytes(value for rgb in row for value in rgb) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(arguments[1], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            handle.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data)))
    print(f"placement_picture.py: {count} cells drawn")


if __name__ == "__main__":
    main()
