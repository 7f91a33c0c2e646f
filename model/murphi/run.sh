#!/bin/bash
# ============================================================================
# run.sh
# Build and check the Murphi protocol models
# ============================================================================

set -u

build=${1:?usage: run.sh BUILD_DIR}
here=$(cd "$(dirname "$0")" && pwd)
limit=${MODEL_TIME_LIMIT:-1800}
threads=${MODEL_THREADS:-4}
status=0

mkdir -p "$build"

for model in atc_messages atc_pipeline; do
    rumur --threads "$threads" --colour off --deadlock-detection stuttering \
          --output "$build/$model.c" "$here/$model.m" || exit 1
    gcc -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread || exit 1

    start=$(date +%s)
    timeout "$limit" "$build/$model" > "$build/$model.log" 2>&1
    code=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$model.log" | tail -n 1 | awk '{print $1}')

    if [ "$code" -eq 124 ]; then
        echo "$model: TIMEOUT after ${limit} s"
        status=1
    elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$build/$model.log"; then
        echo "$model: FAIL (see $build/$model.log)"
        status=1
    else
        echo "$model: PASS, $states states, ${seconds} s"
    fi
done

exit $status
