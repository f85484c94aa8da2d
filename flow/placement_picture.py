#!/usr/bin/env python3
"""Draw a small PNG of the placement, one colour per unit.

usage: placement_picture.py placement.csv picture.png
"""
import struct
import sys
import zlib

COLUMNS, ROWS, SCALE = 127, 96, 4
UNITS = [("chain[", "rx", (220, 60, 60)), ("chain[", "tx", (240, 150, 40)), ("chain[", "", (200, 100, 100)),
         ("uplink.", "", (60, 120, 220)), ("downlink.", "", (60, 180, 90)), ("memory.", "", (120, 200, 60)),
         ("port", "", (160, 80, 200)), ("adc.", "", (230, 210, 40)), ("dac.", "", (40, 200, 200)),
         ("timer.", "", (120, 60, 30)), ("registers.", "", (90, 90, 90))]
OTHER = (180, 180, 180)


def colour(name):
    for prefix, part, rgb in UNITS:
        if name.startswith(prefix) and (not part or f".{part}" in name or f"{part}_" in name):
            return rgb
    return OTHER


def main():
    if len(sys.argv) != 3:
        sys.exit("placement_picture.py: usage: placement_picture.py placement.csv picture.png")
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    count = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            x, y, kind, name = line.rstrip("\n").split(",", 3)
            if kind in ("TRELLIS_IO", "DCCA"):
                continue
            rgb = colour(name)
            for dy in range(SCALE - 1):
                for dx in range(SCALE - 1):
                    pixels[int(y) * SCALE + dy][int(x) * SCALE + dx] = rgb
            count += 1
    if count == 0:
        sys.exit("placement_picture.py: no placed cells")
    raw = b"".join(b"\0" + bytes(value for rgb in row for value in rgb) for row in pixels)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(sys.argv[2], "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        for tag, data in chunks:
            handle.write(struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data)))
    print(f"placement_picture.py: {count} cells drawn")


if __name__ == "__main__":
    main()
