#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh
# Flat and sensor timing against deliberately bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/timing
OUT=${TIMING_CASES_OUT:-}
if [ -z "$OUT" ] || [ -z "${FLAT_SS_ARGS:-}" ] || [ -z "${SENSOR_SS_ARGS:-}" ] \
   || [ -z "${SENSOR_FF_ARGS:-}" ]; then
  echo "cannot run: set TIMING_CASES_OUT, FLAT_SS_ARGS, SENSOR_SS_ARGS and SENSOR_FF_ARGS"
  exit 1
fi
mkdir -p "$OUT"

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# file | script | base arguments | option that takes the file | check | message
CASE_TABLE="
atc_slice_thin.spef|flat_timing|FLAT_SS_ARGS|--slice-spef|annotation u_slice_0|loaded drivers without parasitics
atc_slice_unlinked.v|flat_timing|FLAT_SS_ARGS|--slice-netlist|link|unlinked: BUFx2_ASAP7_75t_SRAM
droop_sensor_late_ss.lib|sensor_timing|SENSOR_SS_ARGS|--sensor-lib|view|code_valid Reg Clk to Q arc is 2400.0 ps
droop_sensor_ns_hold_ff.lib|sensor_timing|SENSOR_FF_ARGS|--sensor-lib|view|hold arc is 0.1 ps
"

run_script() {
  local script=$1 base=$2 out=$3
  shift 3
  eval "python3 scripts/$script.py ${!base} --out $out/run $*" > "$out.log" 2>&1
}

# ----------------------------------------------------------------------------
# Good bases
# ----------------------------------------------------------------------------
# A case counts only when its check passes on the good inputs, so that the
# planted fault is the cause.
declare -A base_log
for base in FLAT_SS_ARGS SENSOR_SS_ARGS SENSOR_FF_ARGS; do
  script=flat_timing
  [[ $base == SENSOR* ]] && script=sensor_timing
  run_script "$script" "$base" "$OUT/base_$base"
  base_log[$base]=$OUT/base_$base.log
done

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
failures=0
cases=0
while IFS='|' read -r file script base option check message; do
  [ -n "$file" ] || continue
  cases=$((cases + 1))
  if [ ! -f "$CASES/$file" ]; then
    echo "MISSED  $file: no such case"
    failures=$((failures + 1))
    continue
  fi

  if run_script "$script" "$base" "$OUT/$file" "$option" "$CASES/$file"; then
    status=0
  else
    status=1
  fi
  line=$(grep -E "^FAIL  $check  " "$OUT/$file.log" | head -1)
  base_line=$(grep -E "^(PASS|FAIL)  $check  " "${base_log[$base]}" | head -1)

  if [ "$status" = 1 ] && [[ $line == *"$message"* ]] && [[ $base_line == PASS* ]]; then
    echo "caught  $file: $line"
  else
    echo "MISSED  $file: ${line:-no FAIL line for $check} (exit $status)"
    echo "        base: ${base_line:-no $check line}"
    failures=$((failures + 1))
  fi
done <<< "$CASE_TABLE"

echo "bad inputs: $((cases - failures)) of $cases caught"
[ "$failures" = 0 ]
