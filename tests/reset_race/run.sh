#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reset race bench on the RTL or another RTL folder
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--rtl DIR | --release] [--cases orphan | stream | core | command]" >&2
  exit 2
}

RTL_DIR=rtl
release=0
cases=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     [ $# -ge 2 ] || usage; RTL_DIR=$2; shift 2 ;;
    --release) release=1; shift ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift 2 ;;
    *)       usage ;;
  esac
done
case "$cases" in
  ""|orphan|stream|core|command) ;;
  *) usage ;;
esac
# The release's symptoms come from the orphan and command trials
if [ $release = 1 ] && { [ "$cases" = stream ] || [ "$cases" = core ]; }; then
  usage
fi

# Simulator command from the environment, else from the tools include
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(sed -n 's/^SIM *[:?]\?= *//p' tools/tools.mk | head -1)
fi
if [ -z "${SIM:-}" ]; then
  echo "reset_race: no simulator command (set SIM, or define SIM in tools/tools.mk)" >&2
  exit 1
fi

WORK=${RESET_RACE_DIR:-build/reset_race}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# Release 1.2 read the falling reset as data in the kept state: a copy of
# the RTL with release_1_2.patch, which puts those reads back
if [ $release = 1 ]; then
  RTL_DIR=$WORK/release_rtl
  rm -rf "$RTL_DIR" && mkdir -p "$RTL_DIR"
  cp -r rtl "$RTL_DIR/"
  if ! (cd "$RTL_DIR" && patch -s -p1 < "$OLDPWD/tests/reset_race/release_1_2.patch"); then
    echo "reset_race: release_1_2.patch does not apply to rtl/" >&2
    exit 1
  fi
  RTL_DIR=$RTL_DIR/rtl
fi

if [ ! -f "$RTL_DIR/atc_top.sv" ]; then
  echo "reset_race: atc_top not found in $RTL_DIR" >&2
  exit 1
fi
RTL_DIR=$(cd "$RTL_DIR" && pwd)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# The macro models as the bench uses them, then the design's files taken
# from the RTL folder, then the reference model's formats and the bench.
list="$WORK/files.f"
if ! python3 - "$RTL_DIR" > "$list" <<'PY'
import json
import pathlib
import sys

rtl = pathlib.Path(sys.argv[1])
stimulus = "views/models/droop_sensor_stim_pkg.sv"
files = [stimulus] + sorted(str(path) for path in pathlib.Path("views/models").glob("*.sv")
                            if str(path) != stimulus)
for name in json.loads(pathlib.Path("design.json").read_text())["files"]:
    path = rtl / pathlib.Path(name).name
    if not path.is_file():
        sys.exit(f"reset_race: {path} not found")
    files.append(str(path))
files += ["model/atc_model_pkg.sv", "tests/reset_race/atc_reset_race_tb.sv"]
print("\n".join(files))
PY
then
  exit 1
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log="$WORK/reset_race${cases:+_$cases}$([ $release = 1 ] && echo _release).log"
plusargs=()
if [ -n "$cases" ]; then
  plusargs=("+cases=$cases")
fi
# A bridge that reads the fabric reset directly has no registered copy of it
if ! grep -q fabric_in_reset "$RTL_DIR/atc_reg_bridge.sv"; then
  plusargs+=("+define+RACE_NO_FABRIC_IN_RESET")
fi
start=$(date +%s)
# shellcheck disable=SC2086
timeout 900 $SIM -f "$list" --top atc_reset_race_tb --timescale 1ns/1ps --cache "$WORK/cache" \
  "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# Every failed trial, the count of each kind, then the first failed checks
grep -E "^(orphan|stream|core command|command) trial .*FAIL$" "$log"
grep -E "^reset race bench:" "$log"
grep -E "^CHECK FAILED" "$log" | head -6
verdict=$(grep -E "^RACE (PASS|FAIL)" "$log" | tail -1)
echo "${verdict:-no verdict} ($seconds s, RTL from $RTL_DIR, log $log)"

# The release's RTL must fail both kinds of trial, each with its symptom
if [ $release = 1 ]; then
  missed=""
  if [ "$cases" != command ] && ! grep -q "^CHECK FAILED.*given out again" "$log"; then
    missed="$missed orphan"
  fi
  if [ "$cases" != orphan ] && ! grep -q "^CHECK FAILED.*CONFIG reads" "$log"; then
    missed="$missed command"
  fi
  if [ "$verdict" = "RACE FAIL" ] && [ -z "$missed" ]; then
    echo "release 1.2 caught by the reset race bench"
    exit 0
  fi
  echo "reset_race: release 1.2 not caught (${verdict:-no verdict}; missed:${missed:- none})" >&2
  exit 1
fi
if [ "$verdict" = "RACE PASS" ] && [ $status -eq 0 ]; then
  exit 0
fi
if [ -z "$verdict" ]; then
  echo "reset_race: the simulation did not finish (status $status)" >&2
  tail -5 "$log" >&2
fi
exit 1
