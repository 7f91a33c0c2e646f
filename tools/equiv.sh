#!/usr/bin/env bash
# ============================================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ============================================================================
set -euo pipefail

: "${EQUIV_TOP:?}" "${EQUIV_DIR:?}" "${EQUIV_RTL:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}"
: "${EQUIV_LIBS:?}" "${EQUIV_CLOCKS:?}"
EQUIV_CONSTANTS=${EQUIV_CONSTANTS:-scan_en=0}
EQUIV_REMOVE_PORTS=${EQUIV_REMOVE_PORTS:-}
EQUIV_IGNORED=${EQUIV_IGNORED:-}
EQUIV_BUDGET=${EQUIV_BUDGET:-1200}
THREADS=${THREADS:-4}
root=$(pwd)

for input in "$EQUIV_NETLIST" "$EQUIV_STAGES/hints.lec"; do
  if [ ! -f "$input" ]; then
    echo "equivalence: missing $input" >&2
    exit 1
  fi
done

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with copies one level below.
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp -r "$EQUIV_STAGES" "$work/in/stages"

quote_list() {
  local item out=""
  for item in "$@"; do
    out="$out${out:+, }'$item'"
  done
  echo "$out"
}

# ----------------------------------------------------------------------------
# Reference and netlist copy
# ----------------------------------------------------------------------------
lib_args=()
libs=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
  libs+=("$(readlink -f "$lib")")
done
port_args=()
remove_args=()
for port in $EQUIV_REMOVE_PORTS; do
  port_args+=(--remove-port "$port")
  remove_args+=(--port "$port")
done

# shellcheck disable=SC2086
gatesyn ref --top "$EQUIV_TOP" "${lib_args[@]}" "${port_args[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" $EQUIV_RTL > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; exit 1; }

if [ ${#remove_args[@]} -gt 0 ]; then
  python3 "$root/scripts/remove_ports.py" "$EQUIV_NETLIST" "$work/in/netlist.v" \
    --top "$EQUIV_TOP" "${remove_args[@]}"
else
  cp "$EQUIV_NETLIST" "$work/in/netlist.v"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# The checker refuses a design with several clocks unless its pulse rule is
# off. Glitches on clocks and resets then go unchecked, and crossings are
# left to the crossing check.
control_rule=on
# shellcheck disable=SC2086
set -- $EQUIV_CLOCKS
if [ $# -gt 1 ]; then
  control_rule=off
fi

constants=""
for pair in $EQUIV_CONSTANTS; do
  constants="$constants${constants:+, }${pair%%=*}: ${pair#*=}"
done
# shellcheck disable=SC2086
sed -e "s|@TOP@|$EQUIV_TOP|" \
    -e "s|@LIBS@|$(quote_list "${libs[@]}")|" \
    -e "s|@CLOCKS@|$(quote_list $EQUIV_CLOCKS)|" \
    -e "s|@CONTROL_RULE@|$control_rule|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e "s|@IGNORED@|$(quote_list $EQUIV_IGNORED)|" \
    -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$root/tools/equiv_job.yaml" > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
# Exit 0 alone is a proof: 1 is a difference, 2 no answer within the budget.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict:" run.log | sed 's/.*Verdict: //' | cut -c1-160 || true
if [ "$status" -ne 0 ]; then
  echo "equivalence: $EQUIV_TOP failed with exit $status, see $work/run.log" >&2
  tail -5 run.log >&2
fi
exit "$status"
