#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py
# Abstract with the chip's M7 tracks left open
# ============================================================================
"""The router's abstract closes every layer that the block uses over the
whole die, M7 included, so a chip router could not use the M7 tracks that the
block leaves free. This rewrites the abstract's M7 obstruction from the
routed DEF: the block's own tracks are closed over the die, the free tracks
stay open, and every M7 shape of the block on or beside a free track (power
straps, the sensor's quiet supply bars) is closed as drawn."""

import argparse
import bisect
import re
import sys

from check_floorplan import (KIT_LEFS, SENSOR_LEF, SLICE_LEF, CannotRun, layer_spacing, open_tracks,
                             read_def, read_lefs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--width", type=float, default=0.032, help="track wire width, um")
    parser.add_argument("--view", action="append", help="tech and macro LEF, repeated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    views = args.view or [str(path) for path in KIT_LEFS + [SENSOR_LEF, SLICE_LEF]]
    try:
        vias = {}
        macros, layers = read_lefs(views, vias)
        design = read_def(args.def_file)
        tracks = open_tracks(design, layers, vias, macros, args.layer)
    except CannotRun as error:
        sys.exit(f"handoff_lef.py: {error}")
    units = round(design.dbu)
    pitch = tracks["pitch"]
    positions = tracks["positions"]
    free = tracks["reserved"]
    if not free:
        sys.exit("handoff_lef.py: no free track in the pattern")

    lef = open(args.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
    die_width = round(float(size.group(1)) * units)
    die_height = round(float(size.group(2)) * units)
    half = round(args.width * units / 2)

    # Closed columns over the block's own tracks
    rects = []
    edges = [-pitch] + free + [die_width + pitch]
    for left, right in zip(edges, edges[1:]):
        low = max(0, left + half + (pitch - 2 * half))
        high = min(die_width, right - half - (pitch - 2 * half))
        if high > low:
            rects.append((low, 0, high, die_height))

    # Block shapes on or beside a free track, as drawn. The spacing is the
    # one that the floorplan check applies, so both count the same tracks.
    layer = layers[args.layer]
    for low_x, low_y, high_x, high_y in tracks["shapes"]:
        width = min(high_x - low_x, high_y - low_y) / units
        gap = round(layer_spacing(layer, max(width, args.width), (high_y - low_y) / units) * units)
        first = bisect.bisect_right(free, low_x - gap - half)
        last = bisect.bisect_left(free, high_x + gap + half)
        if last > first:
            rects.append((low_x, low_y, high_x, high_y))

    body = "".join(f"     RECT  {a / units:g} {b / units:g} {c / units:g} {d / units:g} ;\n"
                   for a, b, c, d in rects)
    pattern = re.compile(rf"(    LAYER {args.layer} ;\n)(     RECT [^\n]*\n)+")
    if not pattern.search(lef):
        sys.exit(f"handoff_lef.py: no {args.layer} obstruction in {args.lef}")
    lef = pattern.sub(lambda match: match.group(1) + body, lef, count=1)
    with open(args.out, "w") as handle:
        handle.write(lef)

    blocked = len(tracks["blocked"])
    print(f"{args.layer} tracks: {len(positions)}, free {len(free)} "
          f"({100.0 * len(free) / len(positions):.1f} %), "
          f"free and under or beside block shapes {blocked}, "
          f"open over the whole height {len(free) - blocked} "
          f"({100.0 * (len(free) - blocked) / len(positions):.1f} %)")


if __name__ == "__main__":
    main()
