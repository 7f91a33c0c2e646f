#!/usr/bin/env python3
# ============================================================================
# rate_windows.py
# Lookup rate on random slices in windows at the ports
# ============================================================================
import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import time
from pathlib import Path

from run_bench import ROOT, file_list

MARKS = (3.9, 3.879)
WINDOW_LINE = re.compile(r"RATE window (\d+) accepted (\d+) cycles (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seeds", type=int, default=32)
    parser.add_argument("--windows", type=int, default=20)
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        sys.exit("rate_windows.py: no simulator command (set SIM)")
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    files = out / "files.f"
    files.write_text("".join(f"{ROOT / name}\n" for name in file_list(design)))

    base = shlex.split(simulator) + ["-f", str(files), "--top", bench["top"],
                                     "--timescale", bench["timescale"],
                                     "--cache", str(out / "cache")]
    plusargs = ["+test=rate_windows", f"+rate_windows={args.windows}"]
    seeds = range(1, args.seeds + 1)

    # A run counts only with BENCH PASS last, every RATE line parsed and
    # exactly one line for each window in order.
    def simulate(seed):
        try:
            result = subprocess.run(base + plusargs + [f"+seed={seed}"], cwd=ROOT, capture_output=True,
                                    text=True, timeout=10 * bench["seconds"])
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "run timed out\n"
        (out / f"seed_{seed}.log").write_text(text)
        lines = text.strip().splitlines()
        problems = []
        if not lines or lines[-1].strip() != "BENCH PASS":
            problems.append(lines[-1].strip() if lines else "no output")
        windows = []
        for line in lines:
            if not line.startswith("RATE"):
                continue
            found = WINDOW_LINE.fullmatch(line.strip())
            if found is None:
                problems.append(f"unparsed line: {line.strip()}")
                continue
            windows.append(tuple(int(found.group(k)) for k in range(1, 4)))
        if [index for index, _, _ in windows] != list(range(1, args.windows + 1)):
            problems.append(f"{len(windows)} window lines, expected {args.windows} in order")
        return seed, problems, windows

    # The first run compiles into the cache, the others reuse it.
    start = time.monotonic()
    results = [simulate(seeds[0])]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(simulate, seeds[1:]))
    seconds = time.monotonic() - start

    # Per seed
    print(f"Lookup rate on random slices at the ports (test=rate_windows), {args.windows} windows a seed")
    print(f"{'seed':>4} {'mean':>6} {'lowest':>7} {'highest':>8}  bench")
    failed = 0
    rates = []
    seed_means = []
    lowest = None
    with open(out / "windows.csv", "w") as table:
        table.write("seed,window,accepted,cycles,rate\n")
        for seed, problems, windows in results:
            if problems:
                failed += 1
                print(f"{seed:>4} {'-':>6} {'-':>7} {'-':>8}  FAIL ({problems[0]}, see seed_{seed}.log)")
                continue
            seed_rates = []
            for index, accepted, cycles in windows:
                rate = accepted / cycles
                table.write(f"{seed},{index},{accepted},{cycles},{rate:.4f}\n")
                seed_rates.append(rate)
                if lowest is None or rate < lowest[0]:
                    lowest = (rate, seed, index)
            rates += seed_rates
            seed_means.append(statistics.fmean(seed_rates))
            print(f"{seed:>4} {seed_means[-1]:6.3f} {min(seed_rates):7.3f} {max(seed_rates):8.3f}  PASS")

    # Over every window. Successive windows of one run share the pools'
    # backlog, so the standard error is taken from the seed means.
    if failed == 0 and len(seed_means) > 1:
        mean = statistics.fmean(rates)
        spread = statistics.stdev(rates)
        error = statistics.stdev(seed_means) / math.sqrt(len(seed_means))
        cycles = sorted({cycles for _, _, windows in results for _, _, cycles in windows})
        print(f"{len(rates)} windows of {', '.join(map(str, cycles))} cycles over {len(seed_means)} seeds")
        print(f"mean {mean:.4f}, standard error {error:.4f} (seed means), "
              f"{spread / math.sqrt(len(rates)):.4f} if the windows were independent")
        print(f"one window: standard deviation {spread:.4f}, lowest {lowest[0]:.4f} "
              f"(seed {lowest[1]}, window {lowest[2]})")
        for mark in MARKS:
            under = sum(rate < mark for rate in rates)
            print(f"windows under {mark}: {under} of {len(rates)} ({100.0 * under / len(rates):.1f}%)")
    print(f"seconds {seconds:.0f}")
    print(f"rate-windows: {'PASS' if failed == 0 else 'FAIL'} ({len(results) - failed} of {len(results)} runs "
          f"finished with every window parsed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
