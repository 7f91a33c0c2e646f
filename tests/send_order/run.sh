#!/usr/bin/env bash
# ============================================================================
# run.sh
# Send order benches on the RTL and on the order of release 1.1
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

mode=top
case "${1:-}" in
  "")             ;;
  --release)      mode=top-release ;;
  --unit)         mode=unit ;;
  --unit-release) mode=unit-release ;;
  --unit-bad)     mode=unit-bad ;;
  *)              echo "usage: $0 [--release | --unit | --unit-release | --unit-bad]" >&2; exit 2 ;;
esac
if [ $# -gt 1 ]; then
  echo "usage: $0 [--release | --unit | --unit-release | --unit-bad]" >&2
  exit 2
fi

# Simulator command from the environment, else from the tools include
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(sed -n 's/^SIM *[:?]\?= *//p' tools/tools.mk | head -1)
fi
if [ -z "${SIM:-}" ]; then
  echo "send order: no simulator command (set SIM, or define SIM in tools/tools.mk)" >&2
  exit 1
fi

WORK=${SEND_ORDER_DIR:-build/send_order}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# The order of release 1.1: a copy of the RTL with the send-order patch
# reversed
case $mode in
  top|unit|unit-bad)
    RTL_DIR=rtl
    DESIGN=design.json
    ;;
  *)
    RTL_DIR=$WORK/release_rtl
    DESIGN=$WORK/release_design.json
    rm -rf "$RTL_DIR" && mkdir -p "$RTL_DIR/rtl"
    cp rtl/*.sv "$RTL_DIR/rtl/"
    if ! (cd "$RTL_DIR" && patch -s -R -p1 < "$OLDPWD/eco/eco1_send_order/send_order.patch"); then
      echo "send order: the patch does not reverse on rtl/" >&2
      exit 1
    fi
    mv "$RTL_DIR"/rtl/*.sv "$RTL_DIR"/ && rm -rf "$RTL_DIR/rtl"
    python3 scripts/eco_design.py --design design.json --rtl "$RTL_DIR" --out "$DESIGN" || exit 1
    ;;
esac


# The same runs as the bench's sign-off entry
TOP_BENCH=atc_send_order_tb
TOP_RUNS=("+host_delay=2" "+host_delay=30")
UNIT_BENCH=atc_send_unit_tb

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
# Top level: the macro models of the sign-off configuration, the kit cells
# that the RTL instantiates, the design's files and the bench.
top_files() {
  python3 - "$DESIGN" signoff/atc_top.toml <<'EOF'
import json
import pathlib
import re
import sys
import tomllib

design = json.loads(pathlib.Path(sys.argv[1]).read_text())
config = tomllib.loads(pathlib.Path(sys.argv[2]).read_text())
files = []
for macro in config.get("macro", []):
    files += macro.get("model", [])
cells = set()
for name in design["files"]:
    cells.update(re.findall(r"\b(\w+_ASAP7_75t_[RLS])\b", pathlib.Path(name).read_text()))
for cell in sorted(cells):
    model = pathlib.Path("views/models") / f"{cell}.sv"
    if not model.is_file():
        sys.exit(f"send order: no model of the kit cell {cell}")
    files.append(str(model))
files += design["files"]
files += ["model/atc_model_pkg.sv", "tests/send_order/atc_send_order_tb.sv"]
for name in files:
    if not pathlib.Path(name).is_file():
        sys.exit(f"send order: {name} not found")
print("\n".join(files))
EOF
}

unit_files() {
  local file
  for file in $(python3 scripts/rtl_files.py atc_miss_table "$RTL_DIR"); do
    echo "$file"
  done
  if [ ! -f "$RTL_DIR/atc_ats_builder.sv" ]; then
    echo "send order: atc_ats_builder not found in $RTL_DIR" >&2
    return 1
  fi
  echo "$RTL_DIR/atc_ats_builder.sv"
  echo views/models/fakeram7_128x64.sv
  echo views/models/ICGx1_ASAP7_75t_R.sv
  echo tests/send_order/atc_send_unit_tb.sv
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# simulate NAME TOP LIST [PLUSARGS...]: writes $WORK/NAME.log, sets status
# and seconds. Verilator builds once for each file list.
simulate() {
  local name=$1 top=$2 list=$3
  shift 3
  local log="$WORK/$name.log" objects start
  objects="$WORK/$(basename "$list" .f).obj"
  case "$SIM" in
    verilator*)
      if [ ! -x "$objects/V$top" ] || ! cmp -s "$list" "$objects/files.f"; then
        rm -rf "$objects"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        if ! timeout 900 $SIM --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --timescale 1ns/1ps \
             -f "$list" --top-module "$top" -Mdir "$objects" > "$WORK/$name.build.log" 2>&1; then
          echo "send order: the simulator did not build $top, see $WORK/$name.build.log" >&2
          tail -5 "$WORK/$name.build.log" >&2
          status=3
          seconds=0
          return
        fi
        cp "$list" "$objects/files.f"
        printf "built %s in %.1f s\n" "$top" "$(echo "$(date +%s.%N) - $start" | bc)"
      fi
      start=$(date +%s.%N)
      timeout 600 "$objects/V$top" "$@" > "$log" 2>&1
      status=$?
      ;;
    *)
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 600 $SIM -f "$list" --top "$top" --timescale 1ns/1ps --cache "$WORK/cache_$top" "$@" > "$log" 2>&1
      status=$?
      ;;
  esac
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
}

# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------
run_top() {
  local release=$1 list="$WORK/top_$2.f" failed=0 plusargs name verdict
  if ! top_files > "$list"; then
    return 1
  fi
  for plusargs in "${TOP_RUNS[@]}"; do
    name="top_$2_$(echo "$plusargs" | tr -c 'A-Za-z0-9\n' '_' | sed 's/^_*//')"
    # shellcheck disable=SC2086
    simulate "$name" "$TOP_BENCH" "$list" $plusargs +period_ns=1.0
    grep -E "^(Longest wait|[0-9]+ waits broke|Watchdog)" "$WORK/$name.log" | sed 's/^/  /'
    grep -E "^CHECK FAILED" "$WORK/$name.log" | head -2 | sed 's/^/  /'
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$WORK/$name.log" | tail -1)
    if [ "$release" = 0 ]; then
      if [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$WORK/$name.log" && [ $status -eq 0 ]; then
        printf "PASS  %-28s %6.1f s\n" "$plusargs" "$seconds"
      else
        printf "FAIL  %-28s %6.1f s  %s (status %d), see %s\n" "$plusargs" "$seconds" "${verdict:-no verdict}" $status "$WORK/$name.log"
        failed=1
      fi
    else
      # The release must break the bound, with the longest wait reported
      if [ "$verdict" = "BENCH FAIL" ] && [ $status -eq 0 ] \
         && grep -q "^Longest wait in Translation Requests" "$WORK/$name.log" \
         && grep -qE "^[0-9]+ waits broke the limit" "$WORK/$name.log"; then
        printf "PASS  %-28s %6.1f s  release 1.1 breaks the bound\n" "$plusargs" "$seconds"
      else
        printf "FAIL  %-28s %6.1f s  release 1.1 not caught: %s (status %d), see %s\n" "$plusargs" "$seconds" \
          "${verdict:-no verdict}" $status "$WORK/$name.log"
        failed=1
      fi
    fi
  done
  return $failed
}

# ----------------------------------------------------------------------------
# Unit bench on the miss table
# ----------------------------------------------------------------------------
run_unit() {
  local release=$1 list="$WORK/unit_$2.f" name="unit_$2" verdict caught=""
  if ! unit_files > "$list"; then
    return 1
  fi
  if ! grep -q "/atc_miss_table.sv$" "$list"; then
    echo "send order: atc_miss_table not found in $RTL_DIR" >&2
    return 1
  fi
  simulate "$name" "$UNIT_BENCH" "$list"
  grep -E "^(unit case|  case b|unit bound|unit order|unit bench)" "$WORK/$name.log"
  grep -E "^(CHECK|BOUND|ORDER) FAILED" "$WORK/$name.log" | head -6
  verdict=$(grep -E "^UNIT (PASS|FAIL)" "$WORK/$name.log" | tail -1)
  printf "%s  (%.1f s)\n" "${verdict:-no verdict}" "$seconds"
  if [ "$release" = 0 ]; then
    if [ "$verdict" = "UNIT PASS" ] && [ $status -eq 0 ]; then
      return 0
    fi
    echo "send order: unit bench failed (status $status), see $WORK/$name.log" >&2
    return 1
  fi

  # A run that did not finish catches nothing
  if [ -z "$verdict" ] || ! grep -q "^unit bound:" "$WORK/$name.log"; then
    echo "send order: unit bench on release 1.1 did not finish with a verdict (status $status), see $WORK/$name.log" >&2
    return 1
  fi
  if grep -q "^unit case a, .*: FAIL" "$WORK/$name.log"; then
    caught="the wrap case"
  fi
  if grep -q "^unit bound: FAIL" "$WORK/$name.log"; then
    caught="${caught:+$caught and }the bound"
  fi
  if [ -z "$caught" ]; then
    echo "release 1.1 not caught: neither the wrap case nor the bound failed"
    return 1
  fi
  echo "release 1.1 caught by $caught"
  return 0
}

# ----------------------------------------------------------------------------
# Bad inputs of the unit bench
# ----------------------------------------------------------------------------
# bad_run NAME RTL PATTERN PLUSARGS...: the run must end in UNIT FAIL with a
# line that matches PATTERN.
bad_run() {
  local name=$1 rtl=$2 pattern=$3 list line
  shift 3
  list="$WORK/bad_$name.f"
  if ! RTL_DIR=$rtl unit_files > "$list"; then
    echo "MISSED  $name: no file list"
    return 1
  fi
  simulate "bad_$name" "$UNIT_BENCH" "$list" "$@"
  line=$(grep -E "$pattern" "$WORK/bad_$name.log" | head -1)
  if grep -q "^UNIT FAIL" "$WORK/bad_$name.log" && [ -n "$line" ]; then
    printf "caught  %-14s %5.1f s  %s\n" "$name" "$seconds" "$line"
    return 0
  fi
  printf "MISSED  %-14s %5.1f s  (status %d), see %s\n" "$name" "$seconds" $status "$WORK/bad_$name.log"
  return 1
}

# broken_copy NAME PATTERN REPLACEMENT: the RTL with one line of the
# miss table changed
broken_copy() {
  local name=$1 pattern=$2 replacement=$3 copy="$WORK/bad_$1_rtl"
  rm -rf "$copy"
  cp -r "$RTL_DIR" "$copy"
  sed -i "s/$pattern/$replacement/" "$copy/atc_miss_table.sv"
  if cmp -s "$RTL_DIR/atc_miss_table.sv" "$copy/atc_miss_table.sv"; then
    echo "MISSED  $name: the line to break was not found" >&2
    return 1
  fi
  echo "$copy"
}

# Limits one below the specification's, the wait counted from the edge that
# opens the slot, and broken copies: requests through the request register
# only every other cycle (no_overlap), the search leaving out the register's
# own slot while it holds none (no_own_slot), and the search seeing a slot in
# the cycle that opens it (sees_open).
run_unit_bad() {
  local failed=0 copy
  bad_run port_limit "$RTL_DIR" "^BOUND FAILED.* 33 other Translation Requests on ats_out_, limit 32" \
    +cases=e +port_limit=32 || failed=1
  bad_run take_limit "$RTL_DIR" "^BOUND FAILED.* 31 takes of other slots, limit 30" \
    +cases=e +take_limit=30 || failed=1
  bad_run wait_from_open "$RTL_DIR" "^BOUND FAILED.*slot 5 taken twice while slot 6 waits" \
    +cases=e +wait_from_open || failed=1

  if copy=$(broken_copy no_overlap 'send_valid \&\& (!tr_valid || tr_ready) \&\& !cpl_take;' \
            'send_valid \&\& !tr_valid \&\& !cpl_take;'); then
    bad_run no_overlap "$copy" "^CHECK FAILED \(f, .*no message on ats_out_" +cases=f || failed=1
  else
    failed=1
  fi
  if copy=$(broken_copy no_own_slot '^\(\s*\)if (send_valid)$' '\1if (1'"'"'b1)'); then
    bad_run no_own_slot "$copy" "^CHECK FAILED \(g, .*not sent" +cases=g || failed=1
  else
    failed=1
  fi
  if copy=$(broken_copy sees_open 'send_wait  = slot_send \& send_mask;' \
            "send_wait  = (slot_send | ((insert_open || park_move) ? REQ_SLOTS'(1) << slot_pick : '0)) \\& send_mask;"); then
    bad_run sees_open "$copy" "^CHECK FAILED \(b, .*did not leave right after 8" +cases=b || failed=1
    if ! grep -q "^ORDER FAILED" "$WORK/bad_sees_open.log"; then
      echo "MISSED  sees_open: the order model passed"
      failed=1
    fi
  else
    failed=1
  fi
  return $failed
}

case $mode in
  top)          run_top 0 rtl ;;
  top-release)  run_top 1 release ;;
  unit)         run_unit 0 rtl ;;
  unit-release) run_unit 1 release ;;
  unit-bad)     run_unit_bad ;;
esac
exit $?
