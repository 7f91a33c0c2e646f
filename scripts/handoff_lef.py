#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py
# Abstract with the chip's M7 tracks left open
# ============================================================================
"""The router's abstract closes every layer that the block uses over the
whole die, M7 included, so a chip router could not use the M7 tracks that the
block leaves free. This rewrites the abstract's M7 obstruction from the
routed DEF: the block's own tracks are closed over the die, the free tracks
stay open, and every M7 shape of the block that lies on a free track (the
power straps) is closed as drawn."""

import argparse
import re
import sys


def read_tracks(lines, layer):
    """Track patterns of the layer, in DEF units, and the DEF's units."""
    units = None
    patterns = []
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["TRACKS"] and words[-2:] == [layer, ";"]:
            patterns.append((words[1], int(words[2]), int(words[4]), int(words[6])))
        elif words[:1] in (["COMPONENTS"], ["NETS"]):
            break
    return units, patterns


def read_shapes(lines, layer, half):
    """Shapes of the layer in the routed DEF as (x low, x high, y low, y high)."""
    shapes = []
    section = None
    stripe = re.compile(rf"\b{layer} (\d+) (?:\+ SHAPE \w+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    route = re.compile(rf"\b{layer} \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")
    for line in lines:
        if line.startswith("SPECIALNETS"):
            section = "special"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
            section = None
        if section == "special":
            for width, x1, y1, x2, y2 in stripe.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                stripe_half = int(width) // 2
                low_x, high_x = sorted((int(x1), int(x2)))
                low_y, high_y = sorted((int(y1), int(y2)))
                shapes.append((low_x - stripe_half, high_x + stripe_half, low_y, high_y))
        elif section == "nets":
            for x1, y1, x2, y2 in route.findall(line):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                low_x, high_x = sorted((int(x1), int(x2)))
                low_y, high_y = sorted((int(y1), int(y2)))
                shapes.append((low_x - half, high_x + half, low_y - half, high_y + half))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--width", type=float, default=0.032, help="track wire width, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    units, patterns = read_tracks(lines, args.layer)
    vertical = [pattern for pattern in patterns if pattern[0] == "X"]
    if not units or not vertical:
        sys.exit(f"handoff_lef.py: no {args.layer} TRACKS X in {args.def_file}")

    # Pitch and free positions
    used = set()
    for _, start, count, pattern_step in vertical:
        used.update(start + number * pattern_step for number in range(count))
    ordered = sorted(used)
    pitch = min(b - a for a, b in zip(ordered, ordered[1:]))

    lef = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    die_width = round(float(size.group(1)) * units)
    die_height = round(float(size.group(2)) * units)
    origin = min(used) % pitch
    positions = range(origin, die_width, pitch)
    free = [position for position in positions if position not in used]
    if not free:
        sys.exit("handoff_lef.py: no free track in the pattern")

    half = round(args.width * units / 2)
    shapes = read_shapes(lines, args.layer, half)

    # Closed columns over the block's own tracks
    rects = []
    edges = [-pitch] + free + [die_width + pitch]
    for left, right in zip(edges, edges[1:]):
        low = max(0, left + half + (pitch - 2 * half))
        high = min(die_width, right - half - (pitch - 2 * half))
        if high > low:
            rects.append((low, 0, high, die_height))

    # Block shapes that cover a free track
    blocked = set()
    for low_x, high_x, low_y, high_y in shapes:
        touched = [position for position in free if low_x < position + half and high_x > position - half]
        if touched:
            blocked.update(touched)
            rects.append((low_x, low_y, high_x, high_y))

    body = "".join(f"     RECT  {a / units:g} {b / units:g} {c / units:g} {d / units:g} ;\n"
                   for a, b, c, d in rects)
    pattern = re.compile(rf"(    LAYER {args.layer} ;\n)(     RECT [^\n]*\n)+")
    if not pattern.search(lef):
        sys.exit(f"handoff_lef.py: no {args.layer} obstruction in {args.lef}")
    lef = pattern.sub(lambda match: match.group(1) + body, lef, count=1)
    with open(args.out, "w") as handle:
        handle.write(lef)

    print(f"{args.layer} tracks: {len(positions)}, free {len(free)} "
          f"({100.0 * len(free) / len(positions):.1f} %), "
          f"free and crossed by block shapes {len(blocked)}, "
          f"open over the whole height {len(free) - len(blocked)} "
          f"({100.0 * (len(free) - len(blocked)) / len(positions):.1f} %)")


if __name__ == "__main__":
    main()
