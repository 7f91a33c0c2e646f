#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state reset check of atc_top, or of its broken variants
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
  echo "xcheck: no simulator command (set SIM, or define SIM in tools/tools.mk)" >&2
  exit 1
fi

RTL_DIR=${RTL_DIR:-rtl}
WORK=${XCHECK_DIR:-build/xcheck}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# ----------------------------------------------------------------------------
# Design copy and file list
# ----------------------------------------------------------------------------
simulate() {
  local rtl=$1 name=$2
  local list="$WORK/$name.f" log="$WORK/$name.log"
  {
    for file in $(python3 scripts/rtl_files.py atc_top "$rtl"); do
      echo "$file"
    done
    echo views/models/droop_sensor_stim_pkg.sv
    echo views/models/droop_sensor.sv
    echo views/models/fakeram_256x128.sv
    echo views/models/fakeram7_128x64.sv
    echo views/models/ICGx1_ASAP7_75t_R.sv
    echo views/models/INVx1_ASAP7_75t_R.sv
    echo views/models/AO22x1_ASAP7_75t_R.sv
    echo tests/xcheck/atc_xcheck_tb.sv
  } > "$list"
  if ! grep -q "/atc_top.sv$" "$list"; then
    echo "xcheck: atc_top not found in $rtl" >&2
    return 3
  fi
  # shellcheck disable=SC2086
  timeout 1200 $SIM -f "$list" --top atc_xcheck_tb > "$log" 2>&1
  local status=$?
  grep -E "^(XCHECK|ERROR)" "$log" | head -6
  if [ $status -eq 0 ] && grep -q "^XCHECK PASS" "$log"; then
    return 0
  fi
  if grep -q "XCHECK FAIL" "$log"; then
    return 1
  fi
  echo "xcheck: the simulation did not finish (status $status), see $log" >&2
  tail -5 "$log" >&2
  return 3
}

if [ $bad = 0 ]; then
  simulate "$RTL_DIR" atc_xcheck
  exit $?
fi

# ----------------------------------------------------------------------------
# Broken variants
# ----------------------------------------------------------------------------
# Each patch takes away one reset in a copy of the RTL, and the check must
# report an unknown output for it.
missed=0
count=0
for patch in tests/cases/xcheck/*.patch; do
  [ -f "$patch" ] || continue
  count=$((count + 1))
  name=$(basename "$patch" .patch)
  copy="$WORK/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL_DIR" "$copy/rtl"
  if ! patch -s -p1 -d "$copy" < "$patch"; then
    echo "MISSED  $name: the patch does not apply"
    missed=$((missed + 1))
    continue
  fi
  simulate "$copy/rtl" "$name"
  status=$?
  if [ $status -eq 1 ] && grep -q "unknown" "$WORK/$name.log"; then
    echo "caught  $name"
  else
    echo "MISSED  $name (status $status)"
    missed=$((missed + 1))
  fi
done
if [ $count = 0 ]; then
  echo "xcheck: no patches in tests/cases/xcheck" >&2
  exit 1
fi
echo "broken variants: $((count - missed)) of $count caught"
[ $missed = 0 ]
