#!/bin/bash
# ============================================================================
# run.sh
# Build and check the Murphi protocol models
# ============================================================================
#
# run.sh BUILD_DIR         check every model; each must find no error
# run.sh --bad BUILD_DIR   check the broken variants of atc_park.m; each must
#                          fail on its expected property, and then passes
#
# MODELS (a list of the names below) limits the run to those checks.
# MODEL_THREADS (default 4) and MODEL_TIME_LIMIT (seconds per check, default
# 1800) set the checker's threads and time.

set -u

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
build=${1:?usage: run.sh [--bad] BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
limit=${MODEL_TIME_LIMIT:-1800}
threads=${MODEL_THREADS:-4}
status=0

mkdir -p "$build"

# name | model file | constants set in a copy | expected failure (bad only)
good_checks=(
    "atc_messages|atc_messages.m||"
    "atc_pipeline|atc_pipeline.m||"
    "atc_park|atc_park.m||"
    "atc_park_slots2|atc_park.m|SLOTS=2 PARK_DEPTH=2|"
    "atc_park_invs|atc_park.m|PARK_DEPTH=2 CLOSED_DEPTH=2 MARK_ONLY_INV=true|"
)
bad_checks=(
    "atc_park_bad_w1|atc_park.m|BAD=1|invariant \"order: no later miss opens a slot while a chain waits in the park\" failed"
    "atc_park_bad_w6|atc_park.m|BAD=2|invariant \"chains: one chain per page at a time, in a slot or in the park\" failed"
    "atc_park_bad_order|atc_park.m|BAD=3 SLOTS=2 PARK_DEPTH=2|invariant \"send order: while a request waits, at most SLOTS-1 others leave, one from each slot at most\" failed"
)
if [ "$bad" -eq 1 ]; then
    checks=("${bad_checks[@]}")
else
    checks=("${good_checks[@]}")
fi

selected() {
    [ -z "${MODELS:-}" ] && return 0
    case " $MODELS " in
        *" $1 "*) return 0 ;;
    esac
    return 1
}

# Copy a model with constants changed; each constant must be set once
configure() {
    local src=$1 dst=$2 sets=$3 kv key value
    cp "$src" "$dst" || return 1
    for kv in $sets; do
        key=${kv%%=*}
        value=${kv#*=}
        if [ "$(grep -c "^  $key *: [^;]*;" "$dst")" -ne 1 ]; then
            echo "run.sh: constant $key not found once in $src" >&2
            return 1
        fi
        sed -i "s/^\(  $key *: \)[^;]*;/\1$value;/" "$dst" || return 1
    done
}

for check in "${checks[@]}"; do
    IFS='|' read -r name file sets expect <<< "$check"
    selected "$name" || continue

    if [ -n "$sets" ]; then
        source_file="$build/$name.m"
        configure "$here/$file" "$source_file" "$sets" || exit 1
    else
        source_file="$here/$file"
    fi
    rumur --threads "$threads" --colour off --deadlock-detection stuttering \
          --output "$build/$name.c" "$source_file" || exit 1
    gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -n 1 | awk '{print $1}')
    rules=$(grep -Eo '[0-9]+ rules fired' "$build/$name.log" | tail -n 1 | awk '{print $1}')
    figures="${states:-?} states, ${rules:-?} rules fired, ${seconds} s"

    if [ "$code" -eq 124 ]; then
        echo "$name: TIMEOUT after ${limit} s"
        status=1
    elif [ "$bad" -eq 1 ]; then
        if [ "$code" -ne 0 ] && grep -qF "$expect" "$build/$name.log"; then
            echo "$name: FAILS AS EXPECTED ($expect), $figures"
        elif [ "$code" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
            echo "$name: UNEXPECTED PASS, $figures"
            status=1
        else
            echo "$name: FAILS OTHERWISE THAN EXPECTED (see $build/$name.log)"
            grep -E 'failed|Assertion|deadlock' "$build/$name.log" | head -n 3
            status=1
        fi
    elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
        echo "$name: FAIL (see $build/$name.log)"
        grep -E 'failed|Assertion|deadlock|not hit' "$build/$name.log" | head -n 3
        status=1
    else
        echo "$name: PASS, $figures"
    fi
done

exit $status
