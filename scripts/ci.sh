#!/usr/bin/env bash
# CI checks

set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Record one step's verdict
verdict() {
  if [ "$2" -eq 0 ]; then
    echo "ci: $1 passed"
    passed=$((passed + 1))
  else
    echo "ci: $1 FAILED (exit $2, log in $out/$1.log)"
    failed=$((failed + 1))
  fi
}

# Start the function checks beside the flow, since they share no files
echo "ci: signoff function checks and the flow through placement start side by side"
signoff run signoff/quercus_rtr.toml --only lock,design,bench,coverage,mutants \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_pid=$!

# Run the flow through global placement
make ci-place > "$out/place.log" 2>&1
verdict place $?

# Hold the placed design to its floorplan and scan targets
make check-placed > "$out/check_placed.log" 2>&1
verdict check_placed $?

# Show that the check still fails on each bad input
tests/cases/check_placed_cases.sh > "$out/check_cases.log" 2>&1
verdict check_cases $?

# Run the sign-off's early checks on the placed database
signoff run signoff/quercus_rtr.toml --early build/flow/results/asap7/quercus_rtr/base/3_place.odb \
  --out "$out/early" > "$out/early.log" 2>&1
verdict early $?

# Run the four-state simulation after reset
tests/xcheck/run.sh > "$out/xcheck.log" 2>&1
verdict xcheck $?

# Collect the function checks
wait "$function_pid"
verdict function $?

for step in function early; do
  tail -n 3 "$out/$step.log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
