#!/bin/sh

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD_DIR:-$here/../build/models}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}

if ! command -v rumur >/dev/null 2>&1; then
    echo "FAIL all models: rumur not found"
    exit 1
fi
mkdir -p "$out" || exit 1

status=0
for model in link_protocol router_pipeline; do
    log=$out/$model.log

    if ! rumur --threads "$threads" "$here/$model.m" --output "$out/$model.c" >"$log" 2>&1 ||
       ! cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread >>"$log" 2>&1; then
        echo "FAIL $model: does not build, see $log"
        status=1
        continue
    fi

    start=$(date +%s)
    timeout "$limit" stdbuf -oL "$out/$model" >>"$log" 2>&1
    result=$?
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

    if [ "$result" -eq 124 ]; then
        echo "FAIL $model: no result after $limit s"
        status=1
    elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$log"; then
        reason=$(grep -A2 "error trace for the error" "$log" | sed -n '3s/^[[:space:]]*//p')
        echo "FAIL $model: ${reason:-exit code $result}, see $log"
        status=1
    else
        echo "PASS $model: $states states in $seconds s"
    fi
done
exit $status
