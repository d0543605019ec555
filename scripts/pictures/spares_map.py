#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_hold  # noqa: E402

# COLOURS
BACKGROUND = (255, 255, 255)
CELL = (200, 200, 200)
MACRO = (90, 90, 90)
SPARE = (220, 30, 30)
USED = (30, 60, 220)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defin", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", default=[])
    parser.add_argument("--used", help="spare instances taken by a patch, one a line")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--area", type=float, nargs=4, help="window x0 y0 x1 y1 in um, the whole die if left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.defin).read()
    context = def_hold.context_of(text, args.lef)
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    if args.area:
        die = [round(value * context["dbu"]) for value in args.area]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray(BACKGROUND * (width * height))
    used = set(open(args.used).read().split()) if args.used else set()

    def fill(x0, y0, x1, y1, colour, grow=0):
        if x1 < die[0] or x0 > die[2] or y1 < die[1] or y0 > die[3]:
            return
        px0 = max(0, int((x0 - die[0]) * scale) - grow)
        px1 = min(width - 1, int((x1 - die[0]) * scale) + grow)
        py0 = max(0, height - 1 - int((y1 - die[1]) * scale) - grow)
        py1 = min(height - 1, height - 1 - int((y0 - die[1]) * scale) + grow)
        for row in range(py0, py1 + 1):
            start = (row * width + px0) * 3
            pixels[start:(row * width + px1 + 1) * 3] = bytes(colour) * (px1 - px0 + 1)

    dbu = context["dbu"]
    spares = []
    for name, master, x, y, orient in def_hold.components(text).values():
        if master.startswith("sg13g2_fill_"):
            continue
        if master not in context["cells"]:
            sys.exit(f"spares_map: no LEF of {master}")
        size_x, size_y, _ = context["cells"][master]
        box = (x, y, x + round(size_x * dbu), y + round(size_y * dbu))
        if name.startswith("spare_"):
            spares.append((name, box))
        elif master.startswith("RM_") or master == "trk_part":
            fill(*box, MACRO)
        else:
            fill(*box, CELL)
    # Groups are small at this scale, so each spare is drawn a few pixels large.
    for name, box in spares:
        fill(*box, SPARE, grow=2)
    for name, box in spares:
        if name in used:
            fill(*box, USED, grow=3)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height}, {len(spares)} spares, {len(used & {name for name, _ in spares})} taken")


if __name__ == "__main__":
    main()
