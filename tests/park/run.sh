#!/usr/bin/env bash
# ============================================================================
# run.sh
# Miss table park bench, or the same on a broken copy
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

bad=0
if [ "${1:-}" = "--bad" ]; then
  bad=1
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--bad]" >&2
  exit 2
fi

# Simulator command from the environment, else from the tools include
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(sed -n 's/^SIM *[:?]\?= *//p' tools/tools.mk | head -1)
fi
if [ -z "${SIM:-}" ]; then
  echo "park: no simulator command (set SIM, or define SIM in tools/tools.mk)" >&2
  exit 1
fi

RTL_DIR=${RTL_DIR:-rtl}
WORK=${PARK_DIR:-build/park}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# ----------------------------------------------------------------------------
# File list and run
# ----------------------------------------------------------------------------
# Returns 0 on PARK PASS, 1 on PARK FAIL and 3 when the run did not finish.
simulate() {
  local rtl=$1 name=$2
  local list="$WORK/$name.f" log="$WORK/$name.log"
  {
    for file in $(python3 scripts/rtl_files.py atc_miss_table "$rtl"); do
      echo "$file"
    done
    echo views/models/fakeram7_128x64.sv
    echo views/models/ICGx1_ASAP7_75t_R.sv
    echo tests/park/atc_park_tb.sv
  } > "$list"
  if ! grep -q "/atc_miss_table.sv$" "$list"; then
    echo "park: atc_miss_table not found in $rtl" >&2
    return 3
  fi
  # shellcheck disable=SC2086
  timeout 600 $SIM -f "$list" --top atc_park_tb > "$log" 2>&1
  local status=$?
  local last
  last=$(grep -E "^PARK (PASS|FAIL)" "$log" | tail -1)
  grep -E "^park bench:" "$log"
  if [ -n "$last" ]; then
    echo "$last"
  fi
  case "$last" in
    "PARK PASS")
      [ $status -eq 0 ] && return 0 ;;
    "PARK FAIL"*)
      return 1 ;;
  esac
  echo "park: the simulation did not finish (status $status), see $log" >&2
  tail -5 "$log" >&2
  return 3
}

if [ $bad = 0 ]; then
  simulate "$RTL_DIR" atc_park
  exit $?
fi

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# no_park: the park never has room, so a miss that finds no chain and no free
# slot holds every later miss in the insert stage. no_park_match: the chain
# compare leaves out the park, so a second miss on a parked page parks again
# and the page is requested twice.
break_copy() {
  local name=$1 pattern=$2 replacement=$3
  local copy="$WORK/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL_DIR" "$copy/rtl"
  sed -i "s/$pattern/$replacement/" "$copy/rtl/atc_miss_table.sv"
  if cmp -s "$RTL_DIR/atc_miss_table.sv" "$copy/rtl/atc_miss_table.sv"; then
    echo "MISSED  $name: the line to break was not found"
    return 1
  fi
  simulate "$copy/rtl" "$name"
  if [ $? -eq 1 ]; then
    echo "caught  $name"
    return 0
  fi
  echo "MISSED  $name"
  return 1
}

status=0
break_copy no_park '^\(\s*assign park_room\s*=\).*;' "\\1 1'b0;" || status=1
break_copy no_park_match 'chain_key_valid\[REQ_SLOTS + e\] = park_valid\[e\];' \
  "chain_key_valid[REQ_SLOTS + e] = 1'b0;" || status=1
exit $status
