#!/usr/bin/env python3
# ============================================================================
# run_bench.py
# Every bench run of design.json in the simulator
# ============================================================================
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
STIM_PACKAGE = "views/models/droop_sensor_stim_pkg.sv"


def file_list(design):
    # The stimulus package must be compiled ahead of the sensor model.
    models = [STIM_PACKAGE] + sorted(str(path.relative_to(ROOT))
                                     for path in (ROOT / "views" / "models").glob("*.sv")
                                     if str(path.relative_to(ROOT)) != STIM_PACKAGE)
    return models + design["files"] + design["bench"]["files"]


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        sys.exit("run_bench.py: no simulator command (set SIM)")
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("".join(f"{ROOT / name}\n" for name in file_list(design)))

    base = shlex.split(simulator) + ["-f", str(files), "--top", bench["top"],
                                     "--timescale", bench["timescale"],
                                     "--cache", str(out / "cache")]

    def simulate(plusargs):
        name = run_name(plusargs)
        log = out / f"{name}.log"
        try:
            result = subprocess.run(base + plusargs.split(), cwd=ROOT, capture_output=True,
                                    text=True, timeout=10 * bench["seconds"])
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "run timed out\n"
        log.write_text(text)
        lines = text.strip().splitlines()
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
        return name, passed, lines[-1] if lines else "no output"

    # The first run compiles into the cache, the others reuse it.
    runs = bench["plusargs"]
    results = [simulate(runs[0])]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(simulate, runs[1:]))

    failed = 0
    for name, passed, last in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {last if not passed else ''}".rstrip())
        failed += not passed
    print(f"bench: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
