#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Overflowing gcell edges of a global route as a picture
# ============================================================================
"""Draws the die, its macros and every gcell edge of the global route's
congestion report, red for horizontal and blue for vertical edges, brighter
with more tracks over. Writes a PNG without any imaging package."""

import argparse
import re
import struct
import zlib
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return units, die, components


def macro_boxes(components, units, sizes):
    boxes = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def congestion(path):
    edges = []
    text = Path(path).read_text()
    pattern = (r"violation type: (\w+) congestion.*?comment: capacity:\d+ usage:\d+ congestion:(\d+)\s+"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in re.finditer(pattern, text, re.S):
        kind, over, x0, y0, x1, y1 = match.groups()
        edges.append((kind[0], int(over), float(x0), float(y0), float(x1), float(y1)))
    return edges


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, components = read_def(args.def_path)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24] * (width * height * 3))

    def paint(x, y, colour):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    def rectangle(box, colour, fill=False):
        x0, y0, x1, y1 = box
        steps_x = int((x1 - x0) * scale) + 1
        steps_y = int((y1 - y0) * scale) + 1
        for i in range(steps_x):
            for j in range(steps_y):
                if fill or i in (0, steps_x - 1) or j in (0, steps_y - 1):
                    paint(x0 + i / scale, y0 + j / scale, colour)

    rectangle(die, (200, 200, 200))
    for box in macro_boxes(components, units, lef_sizes(args.lef)):
        rectangle(box, (70, 110, 160), fill=True)
        rectangle(box, (150, 190, 230))

    edges = congestion(args.report)
    for kind, over, x0, y0, x1, y1 in edges:
        level = min(255, 150 + 50 * over)
        colour = (level, 40, 40) if kind == "H" else (40, 120, level)
        rectangle((x0 - 0.6, y0 - 0.6, x1 + 0.6, y1 + 0.6), colour, fill=True)

    write_png(args.out, width, height, pixels)
    print(f"congestion map: {len(edges)} gcell edges over, {args.out}")


if __name__ == "__main__":
    main()
