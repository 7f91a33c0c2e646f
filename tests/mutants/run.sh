#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unit benches of the surviving mutants
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

mode=both
case "${1:-}" in
  "")     ;;
  --good) mode=good ;;
  --bad)  mode=bad ;;
  *)      echo "usage: $0 [--good | --bad]" >&2; exit 2 ;;
esac

# Simulator command from the environment, else from the tools include
if [ -z "${SIM:-}" ] && [ -f tools/tools.mk ]; then
  SIM=$(sed -n 's/^SIM *[:?]\?= *//p' tools/tools.mk | head -1)
fi
if [ -z "${SIM:-}" ]; then
  echo "mutants: no simulator command (set SIM, or define SIM in tools/tools.mk)" >&2
  exit 1
fi

RTL_DIR=${RTL_DIR:-rtl}
SEED=${SEED:-1}
WORK=${MUTANTS_DIR:-build/mutants}
mkdir -p "$WORK"
WORK=$(cd "$WORK" && pwd)

# ----------------------------------------------------------------------------
# Benches: name, unit, bench top
# ----------------------------------------------------------------------------
BENCHES=(
  "rsp_xbar       atc_rsp_xbar       atc_rsp_xbar_tb"
  "slice_counters atc_slice_counters atc_slice_counters_tb"
  "slice_fill     atc_slice_fill     atc_slice_fill_tb"
)

# ----------------------------------------------------------------------------
# File list and run
# ----------------------------------------------------------------------------
# Returns 0 on PASS, 1 on FAIL and 3 when the run did not finish.
simulate() {
  local rtl=$1 unit=$2 top=$3 name=$4 bench=$5
  local list="$WORK/$name.f" log="$WORK/$name.log"
  {
    for file in $(python3 scripts/rtl_files.py "$unit" "$rtl"); do
      echo "$file"
    done
  } > "$list"
  # Clock gates hold the kit's gate, which needs the project's model
  if grep -q "/atc_clock_gate.sv$" "$list"; then
    echo views/models/ICGx1_ASAP7_75t_R.sv >> "$list"
  fi
  echo "tests/mutants/$top.sv" >> "$list"
  if ! grep -q "/$unit.sv$" "$list"; then
    echo "mutants: $unit not found in $rtl" >&2
    return 3
  fi

  local status
  case "$SIM" in
    verilator*)
      # Verilator builds a binary first; the seed goes to the run
      # shellcheck disable=SC2086
      if ! timeout 900 $SIM --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
           -f "$list" --top-module "$top" -Mdir "$WORK/$name.obj" > "$WORK/$name.build.log" 2>&1; then
        echo "mutants: Verilator did not build $top, see $WORK/$name.build.log" >&2
        tail -5 "$WORK/$name.build.log" >&2
        return 3
      fi
      timeout 600 "$WORK/$name.obj/V$top" "+verilator+seed+$SEED" > "$log" 2>&1
      status=$?
      ;;
    *)
      # shellcheck disable=SC2086
      timeout 600 $SIM -f "$list" --top "$top" > "$log" 2>&1
      status=$?
      ;;
  esac

  grep -E "^$bench bench:" "$log"
  if grep -q "^MUTANT BENCH FAIL: $bench" "$log"; then
    grep -m 1 "^MUTANT BENCH FAIL: $bench" "$log"
    return 1
  fi
  if [ $status -eq 0 ] && grep -q "^MUTANT BENCH PASS: $bench" "$log"; then
    echo "MUTANT BENCH PASS: $bench"
    return 0
  fi
  echo "mutants: the simulation of $top did not finish (status $status), see $log" >&2
  tail -5 "$log" >&2
  return 3
}

status=0

if [ $mode != bad ]; then
  for entry in "${BENCHES[@]}"; do
    read -r bench unit top <<< "$entry"
    simulate "$RTL_DIR" "$unit" "$top" "$bench" "$bench"
    if [ $? -eq 0 ]; then
      echo "pass    $bench on $RTL_DIR"
    else
      echo "FAILED  $bench on $RTL_DIR"
      status=1
    fi
  done
fi

[ $mode = good ] && exit $status

# ----------------------------------------------------------------------------
# Mutated copies
# ----------------------------------------------------------------------------
# Each copy of the RTL gets exactly one mutant back, as a text replacement
# that must match exactly once; its bench must then fail.
mutate() {
  local file=$1 old=$2 new=$3
  python3 - "$file" "$old" "$new" << 'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"{path}: the text to mutate occurs {count} times")
open(path, "w").write(text.replace(old, new))
EOF
}

break_copy() {
  local name=$1 bench=$2 unit=$3 top=$4 file=$5 old=$6 new=$7
  local copy="$WORK/$name"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL_DIR" "$copy/rtl"
  if ! mutate "$copy/rtl/$file" "$old" "$new"; then
    echo "MISSED  $name: the line to mutate was not found"
    return 1
  fi
  diff "$RTL_DIR/$file" "$copy/rtl/$file" > "$WORK/$name.diff"
  simulate "$copy/rtl" "$unit" "$top" "$name" "$bench"
  if [ $? -eq 1 ]; then
    echo "caught  $name"
    return 0
  fi
  echo "MISSED  $name"
  return 1
}

break_copy top_2 rsp_xbar atc_rsp_xbar atc_rsp_xbar_tb atc_rsp_xbar.sv \
  "(masked & (~masked + SOURCES'(1)))" \
  "(masked & (~((p == 2) ? (masked & ~SOURCES'(1)) : masked) + SOURCES'(1)))" || status=1

break_copy slice_6 slice_counters atc_slice_counters atc_slice_counters_tb atc_slice_counters.sv \
  "{1'b0, increment[i]}) > 4'd7" \
  "{1'b0, increment[i] ^ 3'((i == 2) ? 1 : 0)}) > 4'd7" || status=1

break_copy slice_104 slice_fill atc_slice_fill atc_slice_fill_tb atc_slice_fill.sv \
  "assign from_partner = split[PARTNER] && !cut[w] && !op_walk;" \
  "assign from_partner = split[PARTNER] && !cut[w] && ((w == 2) || !op_walk);" || status=1

exit $status
