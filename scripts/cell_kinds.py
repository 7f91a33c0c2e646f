#!/usr/bin/env python3
# ============================================================================
# cell_kinds.py
# Cell count and area by kind of cell at each stage of two builds of a level,
# and the hold repairs of each stage's log
# ============================================================================
# Usage: cell_kinds.py OLD_LEVEL_FOLDER NEW_LEVEL_FOLDER
# Each folder is a level's build folder (build/atc_top). The netlists compared
# are synth.v, 4_place.v and final.v; the logs read are those of the clock
# tree, global route and ECO stages. A missing file or a line that does not
# parse stops the script with an error.
import collections
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
CELL_LEFS = [PLATFORM_DIR / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
STAGES = ["synth.v", "4_place.v", "final.v"]
LOGS = ["5_cts.log", "6_groute.log", "6_eco.log", "6_eco2.log"]
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(")


def cell_areas():
    area = {}
    for lef in CELL_LEFS:
        macro = None
        for line in lef.read_text().splitlines():
            m = re.match(r"MACRO (\S+)", line)
            if m:
                macro = m.group(1)
            m = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if m and macro:
                area[macro] = float(m.group(1)) * float(m.group(2))
    return area


def kind(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if base.startswith("ICG"):
        return "clock gate"
    return "logic"


def netlist(path, area):
    if not path.is_file():
        sys.exit(f"cell_kinds.py: no netlist {path}")
    count = collections.Counter()
    for line in path.read_text().splitlines():
        m = CELL.match(line)
        if m:
            if m.group(1) not in area:
                sys.exit(f"cell_kinds.py: no size for {m.group(1)} in {path}")
            count[m.group(1)] += 1
    if not count:
        sys.exit(f"cell_kinds.py: no standard cell in {path}")
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for cell, n in count.items():
        by_kind[kind(cell)][0] += n
        by_kind[kind(cell)][1] += n * area[cell]
    return by_kind


def hold_repairs(path):
    found = [int(n) for n in re.findall(r"RSZ-0046\] Found (\d+) endpoints with hold", path.read_text())]
    inserted = [int(n) for n in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", path.read_text())]
    short = len(re.findall(r"RSZ-0064\]", path.read_text()))
    return sum(found), sum(inserted), short


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_kinds.py OLD_LEVEL_FOLDER NEW_LEVEL_FOLDER")
    old, new = Path(sys.argv[1]), Path(sys.argv[2])
    area = cell_areas()
    for stage in STAGES:
        a, b = netlist(old / stage, area), netlist(new / stage, area)
        print(f"{stage}")
        print(f"  {'kind':<11} {'old cells':>9} {'old um2':>9} {'new cells':>9} {'new um2':>9} {'delta um2':>9}")
        for k in sorted(set(a) | set(b)):
            print(f"  {k:<11} {a[k][0]:9d} {a[k][1]:9.1f} {b[k][0]:9d} {b[k][1]:9.1f} {b[k][1] - a[k][1]:+9.1f}")
        ta = sum(v[1] for k, v in a.items() if k != "physical")
        tb = sum(v[1] for k, v in b.items() if k != "physical")
        print(f"  {'total':<11} {'':9} {ta:9.1f} {'':9} {tb:9.1f} {tb - ta:+9.1f} ({100 * (tb - ta) / ta:+.1f}%, physical cells left out)")
    print("hold repair: endpoints found, buffers inserted, stops short of the margin (RSZ-0064)")
    for log in LOGS:
        if not (old / log).exists() and not (new / log).exists():
            continue
        for label, folder in (("old", old), ("new", new)):
            if not (folder / log).exists():
                print(f"  {log:<13} {label}: no log (stage not run)")
                continue
            f, i, s = hold_repairs(folder / log)
            print(f"  {log:<13} {label}: {f:6d} {i:6d} {s:2d}")


if __name__ == "__main__":
    main()
