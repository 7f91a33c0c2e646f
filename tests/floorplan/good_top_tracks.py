#!/usr/bin/env python3
# ============================================================================
# good_top_tracks.py
# M7 tracks of the good top case, clear of the sensor bars
# ============================================================================
import sys, re, math
sys.path.insert(0, "scripts")
import check_floorplan as cf
path = "tests/cases/floorplan/good_top.def"
text = open(path).read()
vias = {}
lefs = [str(p) for p in cf.KIT_LEFS] + [str(cf.SENSOR_LEF), "tests/cases/floorplan/atc_slice_outline.lef"]
macros, layers = cf.read_lefs(lefs, vias)
design = cf.read_def(path)
# every track reserved: one dummy grid track beyond the die
keep = [t for t in design.tracks if not ("M7" in t["layers"] and t["axis"] == "X")]
design.tracks = keep + [{"axis": "X", "start": 10**9 + 16, "count": 1, "step": 64, "layers": ["M7"]}]
info = cf.open_tracks(design, layers, vias, macros)
positions = info["positions"]
blocked = set(info["blocked"])
pitch = info["pitch"]
total = len(positions)
needed = math.ceil(total / 3 - 1e-9)
reserved = set()
for i, p in enumerate(positions):
    if i % 3 == 2 and p not in blocked:
        reserved.add(p)
# each blocked every-third track is replaced by the nearest free one
for i, p in enumerate(positions):
    if i % 3 == 2 and p in blocked:
        for d in range(1, 40):
            for j in (i - d, i + d):
                if 0 <= j < total and positions[j] not in blocked and positions[j] not in reserved \
                   and positions[j - 1 if j > 0 else j] not in reserved and positions[j + 1 if j + 1 < total else j] not in reserved:
                    reserved.add(positions[j]); break
            else:
                continue
            break
i = total - 1
while len(reserved) < needed:
    p = positions[i]
    if p not in blocked and p not in reserved:
        reserved.add(p)
    i -= 2
grid = [p for p in positions if p not in reserved]
# arithmetic runs with step 192 or 64
lines = []
remaining = sorted(grid)
used = set()
for step in (192, 64):
    for p in remaining:
        if p in used:
            continue
        run = [p]
        while run[-1] + step in set(remaining) - used:
            run.append(run[-1] + step)
        if len(run) >= 8 or step == 64:
            used.update(run)
            lines.append(f"TRACKS X {run[0]} DO {len(run)} STEP {step} LAYER M7 ;")
print(len(reserved), needed, total, len(lines), file=sys.stderr)
old = [l for l in text.splitlines() if re.match(r"TRACKS X .* LAYER M7 ;", l)]
new = text.replace("\n".join(old), "\n".join(lines))
assert new != text
open(path, "w").write(new)
