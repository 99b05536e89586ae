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

# Start the function checks, the four-state simulation and the APB register unit test beside the flow
# None of them reads or writes the flow's files, and synthesis keeps a single thread busy.
echo "ci: signoff function checks, the four-state simulation, the APB register unit test and the flow through placement start side by side"
signoff run signoff/quercus_rtr.toml --only lock,design,bench,coverage,mutants \
  --out "$out/function" > "$out/function.log" 2>&1 &
function_pid=$!
tests/xcheck/run.sh > "$out/xcheck.log" 2>&1 &
xcheck_pid=$!
make apb-regs-unit > "$out/apb_regs_unit.log" 2>&1 &
apb_regs_pid=$!

# Run the flow through placement
make place > "$out/place.log" 2>&1
flow_status=$?
echo "ci: flow through placement exited $flow_status"

# Check the placed database in three lanes
# Each step only reads the placed database and writes its own folder, and the flow's stamps are
# left as they are, so the make targets below find placement up to date and do not run it again.
if [ "$flow_status" -eq 0 ]; then
  make ci-place >> "$out/place.log" 2>&1 &
  place_pid=$!
  signoff run signoff/quercus_rtr.toml --early build/flow/results/asap7/quercus_rtr/base/3_place.odb \
    --out "$out/early" > "$out/early.log" 2>&1 &
  early_pid=$!
  make check-placed > "$out/check_placed.log" 2>&1
  check_placed_status=$?
  tests/cases/check_placed_cases.sh > "$out/check_cases.log" 2>&1
  check_cases_status=$?
  wait "$place_pid"
  verdict place $?
  verdict check_placed "$check_placed_status"
  verdict check_cases "$check_cases_status"
  wait "$early_pid"
  verdict early $?
else
  # Fail the placed-design steps without running them, since build/ may hold an older database
  for step in check_placed check_cases early; do
    echo "ci: $step not run, because the flow through placement failed" > "$out/$step.log"
  done
  verdict place "$flow_status"
  verdict check_placed 1
  verdict check_cases 1
  verdict early 1
fi

# Collect the steps that ran beside the flow
wait "$xcheck_pid"
verdict xcheck $?
wait "$apb_regs_pid"
verdict apb_regs_unit $?
wait "$function_pid"
verdict function $?

for step in function early; do
  tail -n 3 "$out/$step.log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
