#!/usr/bin/env python3
# ============================================================================
# rate_seeds.py
# Lookup rate on random slices over twelve seeds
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

from run_bench import ROOT, file_list

SEEDS = range(1, 13)
GOAL = 3.9
RATE_LINE = re.compile(r"FIGURE lookups_per_cycle_random (\d+\.\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        sys.exit("rate_seeds.py: no simulator command (set SIM)")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("".join(f"{ROOT / name}\n" for name in file_list(design)))

    base = shlex.split(simulator) + ["-f", str(files), "--top", bench["top"],
                                     "--timescale", bench["timescale"],
                                     "--cache", str(out / "cache")]

    def simulate(seed):
        try:
            result = subprocess.run(base + ["+test=workload", f"+seed={seed}"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=10 * bench["seconds"])
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "run timed out\n"
        (out / f"seed_{seed}.log").write_text(text)
        lines = text.strip().splitlines()
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
        found = RATE_LINE.search(text)
        return seed, passed, float(found.group(1)) if found else None

    # The first run compiles into the cache, the others reuse it.
    results = [simulate(SEEDS[0])]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(simulate, SEEDS[1:]))

    print("Lookup rate on random slices (test=workload)")
    print(f"{'seed':>4} {'rate':>6}  bench   goal")
    failed = 0
    rates = []
    for seed, passed, rate in results:
        if rate is None:
            print(f"{seed:>4} {'-':>6}  {'PASS' if passed else 'FAIL':<6}  FAIL (no figure, see seed_{seed}.log)")
            failed += 1
            continue
        rates.append(rate)
        below = rate < GOAL
        print(f"{seed:>4} {rate:6.3f}  {'PASS' if passed else 'FAIL':<6}  {'below' if below else 'met'}")
        failed += not passed
    if len(rates) == len(results):
        mean = sum(rates) / len(rates)
        worst = min(results, key=lambda result: result[2])
        below = [str(seed) for seed, _, rate in results if rate < GOAL]
        print(f"seed 1 {results[0][2]:.3f}, mean {mean:.3f}, worst {worst[2]:.3f} at seed {worst[0]}")
        print(f"seeds below {GOAL}: {', '.join(below) if below else 'none'}")
        failed += mean < GOAL or results[0][2] < GOAL
    print(f"rate-seeds: {'PASS' if failed == 0 else 'FAIL'} (seed 1 and the mean against {GOAL}, every run's bench result)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
