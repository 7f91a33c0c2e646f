#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh
# Floorplan check against its deliberately bad inputs
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

CASES=tests/cases/floorplan
CHECKER="python3 scripts/check_floorplan.py"
SCRATCH=$(mktemp -d)
trap 'rm -rf "$SCRATCH"' EXIT

header() {
  sed -n "s/^# $2: *//p" "$1" | head -1
}

run_case() {
  local file=$1 output=$2
  local level def args
  level=$(header "$file" level)
  def=$(header "$file" def)
  def=${def:+$CASES/$def}
  def=${def:-$file}
  args=$(header "$file" args)
  # shellcheck disable=SC2086
  $CHECKER --level "$level" --def "$def" --floorplan-def "$def" $args > "$output" 2>&1
}

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A case counts only when its own check fails on a measured figure and the
# same check passes on the case's good base, so the fault is the cause.
failures=0
cases=0
for file in "$CASES"/*.def "$CASES"/*.lef "$CASES"/*.tcl; do
  check=$(header "$file" check)
  [ -n "$check" ] || continue
  cases=$((cases + 1))
  name=$(basename "$file")
  base=$CASES/$(header "$file" base)

  if ! run_case "$file" "$SCRATCH/$name.out"; then
    checker_failed=1
  else
    checker_failed=0
  fi
  line=$(grep -E "^(PASS|FAIL)  $check " "$SCRATCH/$name.out" | head -1)

  run_case "$base" "$SCRATCH/$name.base"
  base_line=$(grep -E "^(PASS|FAIL)  $check " "$SCRATCH/$name.base" | head -1)

  if [ "$checker_failed" = 1 ] && [[ $line == FAIL* ]] && [[ $line != *"cannot run"* ]] \
     && [[ $base_line == PASS* ]]; then
    echo "caught  $name: $line"
  else
    echo "MISSED  $name: ${line:-no $check line}"
    echo "        base: ${base_line:-no $check line}"
    failures=$((failures + 1))
  fi
done

if [ "$cases" = 0 ]; then
  echo "no cases found in $CASES"
  exit 1
fi
echo "bad inputs: $((cases - failures)) of $cases caught"
[ "$failures" = 0 ]
