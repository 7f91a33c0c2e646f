#!/usr/bin/env python3
# ============================================================================
# sensor_timing.py
# Sensor interface run, report and verdict
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
from flat_timing import (ROOT, CannotRun, Verdict, clear_reports, estimate_top, link_faults,  # noqa: E402
                         run_timer, timer_error)

# ----------------------------------------------------------------------------
# Sensor figures
# ----------------------------------------------------------------------------
CLOCK_TO_OUTPUT_PS = 900.0
SETUP_PS = 400.0
HOLD_PS = 100.0
CLOCK_PERIOD_PS = 2500.0
TOLERANCE_PS = 0.5

CHECKS = {"ss": "max", "ff": "min"}
CHECK_NAMES = {"max": "setup", "min": "hold"}
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", re.M)


def view_arcs(path):
    """(arc type, value) of every arc that report_dcalc shows."""
    arcs = []
    kind = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"Arc type: (.+)$", line)
        if match:
            kind = match.group(1).strip()
        match = re.match(r"(?:Delay|Check) = (-?[\d.]+)", line)
        if match and kind:
            arcs.append((kind, float(match.group(1))))
    return arcs


def expected_arc(direction, side):
    if direction == "output":
        return "Reg Clk to Q", CLOCK_TO_OUTPUT_PS
    return ("setup", SETUP_PS) if side == "max" else ("hold", HOLD_PS)


def listed(faults):
    faults = list(dict.fromkeys(faults))
    more = f"; {len(faults) - 3} more" if len(faults) > 3 else ""
    return "; ".join(faults[:3]) + more


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CHECKS))
    parser.add_argument("--libs", required=True, help="cell, SRAM and slice Liberty files of the corner")
    parser.add_argument("--sensor-lib", required=True, help="the sensor's view for the corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-db", help="placed top database: its wires are estimated, not extracted")
    parser.add_argument("--physical-cells", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--layout-cmd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.libs = args.libs.split()
    check = CHECKS[args.corner]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    clear_reports(out)
    verdict = Verdict()
    started = time.monotonic()

    print(f"sensor timing atc_top, corner {args.corner}, {CHECK_NAMES[check]}, view {args.sensor_lib}")
    try:
        if args.top_db:
            top_netlist, top_spef, _ = estimate_top(args, out, args.libs + [args.sensor_lib])
            wires = f"ESTIMATE: top wires from the placement of {args.top_db}"
        else:
            if not (args.top_netlist and args.top_spef):
                raise CannotRun("give --top-netlist and --top-spef, or --top-db for an estimate")
            top_netlist, top_spef = args.top_netlist, args.top_spef
            wires = f"top wires extracted, {top_spef}"
        for path in [top_netlist, top_spef, args.sensor_lib] + args.libs + args.sdc.split():
            if not Path(path).is_file():
                raise CannotRun(f"{path} not found")
        print(wires)
        env = {
            "REPORTS": str(out.resolve()),
            "FLOW_DIR": str(ROOT / "flow"),
            "LIB_FILES": " ".join(str(Path(lib).resolve()) for lib in args.libs),
            "SENSOR_LIB": str(Path(args.sensor_lib).resolve()),
            "SDC_FILES": " ".join(str(Path(sdc).resolve()) for sdc in args.sdc.split()),
            "TOP_NETLIST": str(Path(top_netlist).resolve()),
            "TOP_SPEF": str(Path(top_spef).resolve()),
            "CHECK": check,
            "PHYSICAL_CELLS": args.physical_cells,
        }
        log = out / "sensor_timing.log"
        text, code, seconds = run_timer(args, ROOT / "scripts" / "sensor_timing.tcl", log, env)
    except CannotRun as error:
        verdict.line("run", False, f"cannot run: {error}")
        return 1

    faults = link_faults(text, out)
    verdict.line("link", not faults, "; ".join(faults) or "every cell linked")
    if code:
        verdict.line("run", False, timer_error(text, code, log))
        return 1

    periods = {name: float(period) for name, period in re.findall(r"^clock (\S+) (\S+)$", text, re.M)}
    pins = re.findall(r"^pin (\S+) (input|output) (\S+)$", text, re.M)
    if not pins:
        verdict.line("pins", False, "no signal pin of the sensor found")
        return 1

    # Arcs and paths, pin by pin
    table = [f"{'pin':<24} {'dir':<6} {'view_ps':>8} {'slack_ps':>9}  other end"]
    faults = {"view": [], "path": [], "clock": []}
    worst = None
    for pin, direction, base in pins:
        for side in ("max", "min"):
            want_kind, want_value = expected_arc(direction, side)
            arcs = view_arcs(f"{base}.{side}.arcs")
            wrong = [value for kind, value in arcs
                     if kind != want_kind or abs(value - want_value) > TOLERANCE_PS]
            if not arcs:
                faults["view"].append(f"{pin} has no {want_kind} arc from the clock pin")
            elif wrong:
                faults["view"].append(f"{pin} {want_kind} arc is {wrong[0]:.1f} ps, "
                                      f"the figure is {want_value:.1f} ps")
        arcs = view_arcs(f"{base}.{check}.arcs")

        report = Path(base + ".rpt").read_text()
        slacks = [float(value) for value in SLACK_LINE.findall(report)]
        near, away = ("Endpoint", "Startpoint") if direction == "input" else ("Startpoint", "Endpoint")
        clock = re.search(rf"^{near}: \S+ \(.*?clocked by (\S+)\)", report, re.M)
        far = re.search(rf"^{away}: (\S+)", report, re.M)
        shown = f"{arcs[0][1]:.1f}" if arcs else "none"
        if not slacks:
            faults["path"].append(f"{pin} has no timed path")
            table.append(f"{pin:<24} {direction:<6} {shown:>8} {'none':>9}")
            continue
        slack = min(slacks)
        worst = slack if worst is None else min(worst, slack)
        table.append(f"{pin:<24} {direction:<6} {shown:>8} {slack:>9.1f}  {far.group(1) if far else '?'}")
        if slack < 0:
            faults["path"].append(f"{pin} {CHECK_NAMES[check]} slack {slack:.1f} ps")
        period = periods.get(clock.group(1)) if clock else None
        if period is None or abs(period - CLOCK_PERIOD_PS) > TOLERANCE_PS:
            faults["clock"].append(f"{pin} is clocked by {clock.group(1) if clock else 'no clock'} "
                                   f"of period {period}, not {CLOCK_PERIOD_PS:.0f} ps")

    arc_figure = (f"clock to output {CLOCK_TO_OUTPUT_PS:.0f} ps, setup {SETUP_PS:.0f} ps, "
                  f"hold {HOLD_PS:.0f} ps")
    verdict.line("view", not faults["view"],
                 listed(faults["view"]) or f"{len(pins)} pins match {arc_figure}")
    verdict.line(CHECK_NAMES[check], not faults["path"],
                 listed(faults["path"]) or f"{len(pins)} pins timed, worst slack {worst:.1f} ps")
    verdict.line("clock", not faults["clock"],
                 listed(faults["clock"]) or f"every path on the {CLOCK_PERIOD_PS:.0f} ps clock")

    print()
    print(wires)
    print("\n".join(table))
    print(f"\ntimer {seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    summary = [f"corner {args.corner}", wires] + table + [""] + verdict.lines
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"sensor timing {args.corner}: {len(verdict.lines) - verdict.failed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
