#!/usr/bin/env bash
# Runs the landing checks in order and keeps going after a failure, so that
# one run shows every miss. Exits non-zero when any step failed.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step function make function
step placement make place PNR_THREADS="$threads"
step equivalence make equiv_place
step early make early
step floorplan make floorplan_check
step early_1100 make early_synth GRADE=1100
step floorplan_compact make floorplan_check DERIVATIVE=compact PNR_THREADS="$threads"
step early_compact make early DERIVATIVE=compact PNR_THREADS="$threads"
step mutant_proofs make mutant_proofs

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
