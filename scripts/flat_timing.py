#!/usr/bin/env python3
# ============================================================================
# flat_timing.py
# Flat timing run, report and verdict
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms" / "asap7"))
TIMEOUT_S = 3600

SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)
END_LINE = re.compile(r"^(\S+) .*?(-?[\d.]+) \((?:MET|VIOLATED)\)\s*$")
PORTLESS = re.compile(r"STA-0201\]")
CHECK_NAMES = {"max": "setup", "min": "hold"}
JUDGED = {"ss": "max", "ff": "min"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
def layout_command(args):
    command = args.layout_cmd or os.environ.get("LAYOUT_CMD")
    if not command:
        raise CannotRun("no layout command: give --layout-cmd or LAYOUT_CMD")
    return shlex.split(command)


def run_timer(args, script, log, env=None):
    """The timer's output, its exit code and its run time."""
    started = time.monotonic()
    try:
        result = subprocess.run(layout_command(args) + [str(script)], capture_output=True, text=True,
                                timeout=TIMEOUT_S, env={**os.environ, **(env or {})}, cwd=ROOT)
    except FileNotFoundError as error:
        raise CannotRun(f"layout command not found: {error}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"timer ran past {TIMEOUT_S} s")
    text = result.stdout + result.stderr
    Path(log).write_text(text)
    return text, result.returncode, time.monotonic() - started


def clear_reports(out):
    """Remove the reports of an earlier run, so that none is read as this one's."""
    for pattern in ("*.txt", "*.rpt", "*.end", "*.arcs", "*.log"):
        for path in out.glob(pattern):
            path.unlink()


def timer_error(text, code, log):
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    return f"timer failed ({(errors or ['exit %d' % code])[-1]}), see {log}"


def link_faults(text, out):
    """Masters of no library, and connections to missing ports, after the link."""
    faults = []
    listed = out / "unlinked.txt"
    if not listed.is_file():
        return [f"link not reached, see the timer log in {out}"]
    masters = sorted({line.split()[1] for line in listed.read_text().splitlines() if line.strip()})
    if masters:
        faults.append(f"unlinked: {', '.join(masters)}")
    ports = len(PORTLESS.findall(text))
    if ports:
        faults.append(f"{ports} connections name no port of their module")
    return faults


def estimate_top(args, out, libs):
    """Write the top's netlist and placement estimate of its wires from a placed database."""
    for path in [args.top_db] + libs:
        if not Path(path).is_file():
            raise CannotRun(f"{path} not found")
    netlist = out / "top_estimate.v"
    spef = out / "top_estimate.spef"
    script = out / "top_estimate.tcl"
    script.write_text("\n".join([
        *[f"read_liberty {Path(lib).resolve()}" for lib in libs],
        f"read_db {Path(args.top_db).resolve()}",
        f"source {PLATFORM_DIR}/setRC.tcl",
        f"estimate_parasitics -placement -spef_file {spef}",
        f"write_verilog {netlist}",
        "foreach inst [[ord::get_db_block] getInsts] {",
        "  if {[[$inst getMaster] getName] eq \"atc_slice\"} {",
        "    puts \"orientation [$inst getName] [$inst getOrient]\"",
        "  }",
        "}",
        ""]))
    text, code, _ = run_timer(args, script, out / "top_estimate.log")
    if code:
        raise CannotRun(timer_error(text, code, out / "top_estimate.log"))
    orientations = {name: DEF_ORIENT.get(orient, orient)
                    for name, orient in re.findall(r"^orientation (\S+) (\S+)$", text, re.M)}
    return netlist, spef, orientations


def def_orientations(path):
    found = {}
    if path and Path(path).is_file():
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*-\s+(\S+)\s+atc_slice\s+\+\s+(?:PLACED|FIXED)\s+\(\s*\S+\s+\S+\s*\)\s+(\S+)", line)
                if match:
                    found[match.group(1)] = match.group(2)
                elif line.startswith("END COMPONENTS"):
                    break
    return found


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def worst_slack(path):
    slacks = [float(value) for value, _ in SLACK_LINE.findall(Path(path).read_text())]
    return min(slacks) if slacks else None


def failing_endpoints(path):
    """Endpoint and slack of each line of a report in the end format."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = END_LINE.match(line)
        if match:
            slack = float(match.group(2))
            found[match.group(1)] = min(slack, found.get(match.group(1), slack))
    return found


def group_figures(reports, names, check):
    slacks = [worst_slack(reports / f"{name}_{check}.rpt") for name in names]
    slacks = [slack for slack in slacks if slack is not None]
    endpoints = {}
    for name in names:
        for endpoint, slack in failing_endpoints(reports / f"{name}_{check}.end").items():
            endpoints[endpoint] = min(slack, endpoints.get(endpoint, slack))
    tns = sum(slack for slack in endpoints.values() if slack < 0)
    return (min(slacks) if slacks else None), tns, len([s for s in endpoints.values() if s < 0])


class Verdict:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def line(self, name, passed, detail):
        if not passed:
            self.failed += 1
        text = f"{'PASS' if passed else 'FAIL'}  {name}  {detail}"
        self.lines.append(text)
        print(text)


def number(value):
    return "none" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(JUDGED))
    parser.add_argument("--libs", required=True, help="Liberty files of the corner, in reading order")
    parser.add_argument("--sdc", required=True, help="top func mode SDC files, in reading order")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--top-def", help="for the slice orientations; default beside the netlist")
    parser.add_argument("--top-db", help="placed top database: its wires are estimated, not extracted")
    parser.add_argument("--estimate-libs", default="",
                        help="more Liberty files for the estimate, so that every master of the top has one")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--physical-cells", default="TAPCELL_ASAP7_75t_R")
    parser.add_argument("--layout-cmd")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.libs = args.libs.split()
    judged = JUDGED[args.corner]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    clear_reports(out)
    verdict = Verdict()
    started = time.monotonic()

    estimate = args.top_db is not None
    print(f"flat timing atc_top, corner {args.corner}, {CHECK_NAMES[judged]} judged")
    try:
        if estimate:
            top_netlist, top_spef, orientations = estimate_top(args, out, args.libs + args.estimate_libs.split())
            wires = f"ESTIMATE: top wires from the placement of {args.top_db}"
        else:
            if not (args.top_netlist and args.top_spef):
                raise CannotRun("give --top-netlist and --top-spef, or --top-db for an estimate")
            top_netlist, top_spef = args.top_netlist, args.top_spef
            top_def = args.top_def or str(Path(top_netlist).with_suffix(".def"))
            orientations = def_orientations(top_def)
            wires = f"top wires extracted, {top_spef}"
        for path in [top_netlist, top_spef, args.slice_netlist, args.slice_spef] + args.libs + args.sdc.split():
            if not Path(path).is_file():
                raise CannotRun(f"{path} not found")
        print(wires)

        env = {
            "REPORTS": str(out.resolve()),
            "FLOW_DIR": str(ROOT / "flow"),
            "LIB_FILES": " ".join(str(Path(lib).resolve()) for lib in args.libs),
            "SDC_FILES": " ".join(str(Path(sdc).resolve()) for sdc in args.sdc.split()),
            "TOP_NETLIST": str(Path(top_netlist).resolve()),
            "TOP_SPEF": str(Path(top_spef).resolve()),
            "SLICE_NETLIST": str(Path(args.slice_netlist).resolve()),
            "SLICE_SPEF": str(Path(args.slice_spef).resolve()),
            "PHYSICAL_CELLS": args.physical_cells,
        }
        log = out / "flat_timing.log"
        text, code, seconds = run_timer(args, ROOT / "scripts" / "flat_timing.tcl", log, env)
    except CannotRun as error:
        verdict.line("run", False, f"cannot run: {error}")
        return 1

    # Links
    faults = link_faults(text, out)
    verdict.line("link", not faults, "; ".join(faults) or "every cell and module linked")
    if code:
        verdict.line("run", False, timer_error(text, code, log))
        return 1

    references = re.findall(r"^reference pin (\S+) (\S+)$", text, re.M)
    for clock, pin in references:
        print(f"port delays of {clock} refer to {pin}")

    # Annotation
    missing = (out / "unannotated_loaded.txt").read_text().split()
    slices = re.findall(r"^slice (\S+)$", text, re.M)
    counts = {}
    for name in missing:
        owner = name.split("/")[0] if "/" in name and name.split("/")[0] in slices else "atc_top"
        counts[owner] = counts.get(owner, 0) + 1
    for owner in ["atc_top"] + slices:
        count = counts.get(owner, 0)
        verdict.line(f"annotation {owner}", count == 0,
                     f"{count} loaded drivers without parasitics, see {out / 'unannotated_loaded.txt'}"
                     if count else "every loaded driver annotated")

    # Constraints
    unconstrained = (out / "unconstrained.txt").read_text().split()
    unused = (out / "unused_inputs.txt").read_text().split()
    detail = (f"{len(unconstrained)}, first {', '.join(unconstrained[:3])}, see {out / 'check_setup.txt'}"
              if unconstrained else "none")
    if unused:
        detail += f" ({len(unused)} input ports reach no pin and are left out)"
    verdict.line("unconstrained endpoints", not unconstrained, detail)

    # Slack
    groups = [("all", ["all"])]
    for name in slices:
        groups.append((f"{name} {orientations.get(name, '?')}", [f"{name}_from", f"{name}_to"]))
    groups.append(("boundary", ["boundary"]))
    table = [f"{'group':<16} {'check':<6} {'wns_ps':>9} {'tns_ps':>11} {'failing':>8}"]
    for label, names in groups:
        for check in ("max", "min"):
            wns, tns, count = group_figures(out, names, check)
            table.append(f"{label:<16} {CHECK_NAMES[check]:<6} {number(wns):>9} {tns:>11.1f} {count:>8}")
            if check != judged:
                continue
            if wns is None:
                verdict.line(f"{CHECK_NAMES[check]} {label}", False, "no timed path")
            else:
                verdict.line(f"{CHECK_NAMES[check]} {label}", wns >= 0,
                             f"worst {wns:.1f} ps, tns {tns:.1f} ps, {count} failing endpoints")

    print()
    print(wires)
    print("\n".join(table))
    print(f"\ntimer {seconds:.0f} s, total {time.monotonic() - started:.0f} s")
    summary = [f"corner {args.corner}", wires] + [f"port delays of {clock} refer to {pin}"
                                                  for clock, pin in references] + table + [""] + verdict.lines
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"flat timing {args.corner}: {len(verdict.lines) - verdict.failed} passed, {verdict.failed} failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
