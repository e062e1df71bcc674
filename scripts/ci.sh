#!/usr/bin/env bash
# ======================================================================
# ci.sh                         Continuous-integration steps in parallel
# ======================================================================
# Usage: scripts/ci.sh
# Four independent lanes run side by side, four cores each. A lane stops
# at its first failing step, and every step's log stays in build/ci/.
# The function checks of the two levels take 10 and 14 minutes, so they
# sit in different lanes.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------
lane_function="model cases-check function-bank"
lane_bank="bank-global bank-targets early-bank"
lane_engine="early-engine function-engine"
lane_xcheck="xcheck"

run_lane() {
  local name=$1
  shift
  for step in "$@"; do
    local start=$SECONDS
    if make --no-print-directory JOBS=4 MIB_THREADS=4 "$step" > "$logs/$step.log" 2>&1; then
      echo "PASS $step $((SECONDS - start)) s" > "$logs/$step.status"
    else
      echo "FAIL $step $((SECONDS - start)) s" > "$logs/$step.status"
      return 1
    fi
  done
}

pids=""
for lane in function bank engine xcheck; do
  steps_variable=lane_$lane
  run_lane "$lane" ${!steps_variable} &
  pids="$pids $!"
done
wait $pids

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
passed=0
failed=0
for step in $lane_function $lane_bank $lane_engine $lane_xcheck; do
  status=$logs/$step.status
  if [ ! -f "$status" ]; then
    echo "FAIL $step not run, an earlier step of its lane failed"
    failed=$((failed + 1))
  elif grep -q '^PASS' "$status"; then
    cat "$status"
    passed=$((passed + 1))
  else
    cat "$status"
    echo "--- last lines of $logs/$step.log"
    tail -25 "$logs/$step.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
