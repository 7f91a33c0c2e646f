#!/usr/bin/env python3
# ============================================================================
# r1_seeds.py
# R1 lookup-loss check over twelve seeds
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
R1_LINE = re.compile(r"R1 (\w+) ports, window (\d+) cycles: (\d+) lookups .*? leaves (-?\d+) \+- (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--ports", choices=["spread", "bound"], default="spread")
    args = parser.parse_args()

    simulator = os.environ.get("SIM", "")
    if not simulator:
        sys.exit("r1_seeds.py: no simulator command (set SIM)")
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
        plusargs = ["+test=r1", f"+r1_ports={args.ports}", f"+seed={seed}"]
        try:
            result = subprocess.run(base + plusargs, cwd=ROOT, capture_output=True, text=True,
                                    timeout=10 * bench["seconds"])
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = "run timed out\n"
        (out / f"seed_{seed}.log").write_text(text)
        lines = text.strip().splitlines()
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS"
        found = R1_LINE.search(text)
        return seed, passed, found

    # The first run compiles into the cache, the others reuse it.
    results = [simulate(SEEDS[0])]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results += list(pool.map(simulate, SEEDS[1:]))

    print(f"R1 with {args.ports} ports")
    print(f"{'seed':>4} {'window':>7} {'lookups':>8} {'expected':>9} {'margin':>7} {'difference':>11}  result")
    failed = 0
    for seed, passed, found in results:
        if found is None:
            print(f"{seed:>4} {'-':>7} {'-':>8} {'-':>9} {'-':>7} {'-':>11}  FAIL (no R1 figures, see seed_{seed}.log)")
            failed += 1
            continue
        window, lookups, expected, margin = (int(found.group(k)) for k in range(2, 6))
        print(f"{seed:>4} {window:>7} {lookups:>8} {expected:>9} {margin:>7} {lookups - expected:>11}  "
              f"{'PASS' if passed else 'FAIL'}")
        failed += not passed
    print(f"r1-seeds ({args.ports} ports): {len(results) - failed} of {len(results)} seeds pass, {failed} fail")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
