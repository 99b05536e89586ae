#!/bin/bash
# Bad inputs of the placed-design check

set -u
cd "$(dirname "$0")/../.."
good=${CHECK_ODB:-build/flow/results/asap7/quercus_rtr/base/3_place.odb}
out=build/scan/cases
mkdir -p "$out"

# Check the good database first
echo "check_placed_cases: good database $good"
CHECK_ODB=$good openroad -no_init -no_splash -exit scripts/check/check_placed.tcl > "$out/good.log" 2>&1
grep '^check_placed: ' "$out/good.log"

passed=0
failed=0

# Each case must turn its own check from PASS to FAIL
for case in macro_orientation:macros keepout_cell:keepout_cells pin_side:pin_sides sync_order:scan_synchronisers; do
  name=${case%%:*}
  check=${case#*:}
  echo "check_placed_cases: case $name, expecting $check to fail"
  if ! grep -q "^check_placed: $check .*PASS\$" "$out/good.log"; then
    echo "check_placed_cases: $name FAILED: $check does not pass on the good database"
    failed=$((failed + 1))
    continue
  fi
  if ! CASE_IN=$good CASE_OUT=$out/$name.odb openroad -no_init -no_splash -exit "tests/cases/check_$name.tcl" > "$out/$name.build.log" 2>&1 \
      || [ ! -f "$out/$name.odb" ]; then
    echo "check_placed_cases: $name FAILED: could not build the bad database (see $out/$name.build.log)"
    failed=$((failed + 1))
    continue
  fi
  CHECK_ODB=$out/$name.odb openroad -no_init -no_splash -exit scripts/check/check_placed.tcl > "$out/$name.log" 2>&1
  status=$?
  grep "^check_placed: $check \|^check_placed: [0-9]* passed" "$out/$name.log"
  if [ $status -ne 0 ] && grep -q "^check_placed: $check .*FAIL\$" "$out/$name.log"; then
    echo "check_placed_cases: $name passed"
    passed=$((passed + 1))
  else
    echo "check_placed_cases: $name FAILED: the check exited $status"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
