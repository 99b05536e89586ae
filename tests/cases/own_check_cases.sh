#!/bin/bash
# Bad inputs of the layout, clock, abstract, scan and four-state checks

set -u
cd "$(dirname "$0")/../.."
results=${CHECK_RESULTS:-build/flow/results/asap7/quercus_rtr/base}
out=build/checks/cases
mkdir -p "$out"
passed=0
failed=0

# Find the latest database of each kind
latest=""
for stage in 6_final 5_route 4_cts 3_place; do
  if [ -f "$results/$stage.odb" ]; then
    latest=$results/$stage.odb
    break
  fi
done
tree=""
for stage in 6_final 5_route 4_cts; do
  if [ -f "$results/$stage.odb" ]; then
    tree=$results/$stage.odb
    break
  fi
done
routed=""
for stage in 6_final 5_route; do
  if [ -f "$results/$stage.odb" ]; then
    routed=$results/$stage.odb
    break
  fi
done
unrouted=$results/4_cts.odb
[ -f "$unrouted" ] || unrouted=$results/3_place.odb
echo "own_check_cases: latest ${latest:-none}, with clock tree ${tree:-none}, routed ${routed:-none}"

record() {
  if [ "$2" = passed ]; then
    echo "own_check_cases: $1 passed"
    passed=$((passed + 1))
  else
    echo "own_check_cases: $1 FAILED: $2"
    failed=$((failed + 1))
  fi
}

# Run an OpenROAD check on a database: SCRIPT ODB LOG
run_check() {
  CHECK_ODB=$2 openroad -no_init -no_splash -exit "scripts/check/$1.tcl" > "$3" 2>&1
}

# Build a bad database from a good one: CASE INPUT OUTPUT
build_case() {
  CASE_IN=$2 CASE_OUT=$3 openroad -no_init -no_splash -exit "tests/cases/check_$1.tcl" > "${3%.odb}.build.log" 2>&1 \
    && [ -f "$3" ]
}

# Expect one item of a check to turn from PASS to FAIL: NAME SCRIPT ITEM GOOD_ODB
item_case() {
  local name=$1 script=$2 item=$3 good=$4
  echo "own_check_cases: case $name, expecting $script $item to fail"
  if [ -z "$good" ] || [ ! -f "$good" ]; then
    record "$name" "cannot run, no database for it yet"
    return
  fi
  if [ ! -f "$out/good_$script.log" ] || ! grep -q "database $good\$" "$out/good_$script.log"; then
    run_check "$script" "$good" "$out/good_$script.log"
  fi
  if ! grep -q "^$script: $item .*PASS\$" "$out/good_$script.log"; then
    record "$name" "$item does not pass on the good database (see $out/good_$script.log)"
    return
  fi
  if ! build_case "$name" "$good" "$out/$name.odb"; then
    record "$name" "could not build the bad database (see $out/$name.build.log)"
    return
  fi
  run_check "$script" "$out/$name.odb" "$out/$name.log"
  local status=$?
  grep "^$script: $item \|^$script: [0-9]* passed" "$out/$name.log"
  if [ $status -ne 0 ] && grep -q "^$script: $item .*FAIL\$" "$out/$name.log"; then
    record "$name" passed
  else
    record "$name" "$script exited $status"
  fi
}

# Expect a check to refuse a database that it cannot judge: NAME SCRIPT ODB REASON
refusal_case() {
  local name=$1 script=$2 odb=$3 reason=$4
  echo "own_check_cases: case $name, expecting $script to refuse $odb"
  if [ ! -f "$odb" ]; then
    record "$name" "cannot run, no $odb yet"
    return
  fi
  run_check "$script" "$odb" "$out/$name.log"
  local status=$?
  grep "^$script: cannot run" "$out/$name.log"
  if [ $status -ne 0 ] && grep -q "^$script: cannot run: .*$reason" "$out/$name.log"; then
    record "$name" passed
  else
    record "$name" "$script exited $status without '$reason'"
  fi
}

# Check the layout
item_case slvt_share check_layout slvt_share "$latest"
item_case keepout_wire check_layout keepout_wires "$latest"
item_case keepout_cell check_layout keepout_cells "$latest"
item_case pin_side check_layout pin_sides "$latest"
item_case macro_orientation check_layout macros "$latest"

# Check the clocks
refusal_case clock_no_tree check_clocks "$results/3_place.odb" "no clock tree"
item_case clock_late_sink check_clocks pclk_skew "$tree"
refusal_case clock_not_routed clock_layers "$unrouted" "not routed"
item_case clock_trunk_low clock_layers trunk_below_m5 "$routed"

# Hold the abstract to the final DEF, once as built and once for each bad copy
abstract=${CHECK_LEF:-build/views/quercus_rtr.lef}
layout_def=$results/6_final.def
abstract_good=""
if [ -f "$abstract" ] && [ -f "$layout_def" ]; then
  CHECK_LEF=$abstract CHECK_DEF=$layout_def python3 scripts/check/check_abstract.py > "$out/good_check_abstract.log" 2>&1
  abstract_good=$out/good_check_abstract.log
fi

# Expect one item of the abstract check to turn from PASS to FAIL: NAME ITEM
abstract_case() {
  local name=$1 item=$2
  echo "own_check_cases: case $name, expecting check_abstract $item to fail"
  if [ -z "$abstract_good" ]; then
    record "$name" "cannot run, no $abstract or $layout_def yet"
    return
  fi
  if ! grep -q "^check_abstract: $item .*PASS\$" "$abstract_good"; then
    record "$name" "$item does not pass on the good abstract (see $abstract_good)"
    return
  fi
  if ! CASE_IN=$abstract CASE_OUT=$out/$name.lef python3 "tests/cases/check_$name.py" > "$out/$name.build.log" 2>&1; then
    record "$name" "could not build the bad abstract (see $out/$name.build.log)"
    return
  fi
  CHECK_LEF=$out/$name.lef CHECK_DEF=$layout_def python3 scripts/check/check_abstract.py > "$out/$name.log" 2>&1
  local status=$?
  grep "^check_abstract: $item \|^check_abstract: [0-9]* passed" "$out/$name.log"
  if [ $status -ne 0 ] && grep -q "^check_abstract: $item .*FAIL\$" "$out/$name.log"; then
    record "$name" passed
  else
    record "$name" "check_abstract exited $status"
  fi
}

abstract_case abstract_pin_moved pin_shapes
abstract_case abstract_keepout_blocked open_region

# Shift a chain with a flop that captures instead of shifting
# Only the simulation's own verdict counts, not a failure to build or compile.
echo "own_check_cases: case scan_enable_tied, expecting the scan-shift simulation to fail"
if [ -z "$latest" ]; then
  record scan_enable_tied "cannot run, no placed database yet"
elif ! SCAN_OUT=$out/scan_good SCAN_ODB=$latest tests/scan/run.sh > "$out/scan_good.log" 2>&1; then
  record scan_enable_tied "the simulation fails on the good database (see $out/scan_good.log)"
elif ! build_case scan_enable_tied "$latest" "$out/scan_enable_tied.odb"; then
  record scan_enable_tied "could not build the bad database (see $out/scan_enable_tied.build.log)"
else
  SCAN_OUT=$out/scan_bad SCAN_ODB=$out/scan_enable_tied.odb tests/scan/run.sh > "$out/scan_bad.log" 2>&1
  status=$?
  grep "FAIL\|PASS" "$out/scan_bad.log"
  if [ $status -ne 0 ] && grep -q '^scan_sim: FAIL ([0-9]* faults)$' "$out/scan_bad.log"; then
    record scan_enable_tied passed
  else
    record scan_enable_tied "the simulation exited $status"
  fi
fi

# Run the four-state simulation with registers that reset leaves unknown
xcheck_good=1
tests/xcheck/run.sh > "$out/xcheck_good.log" 2>&1 || xcheck_good=0
for patch in tests/cases/xcheck_*.patch; do
  name=$(basename "$patch" .patch)
  echo "own_check_cases: case $name, expecting the four-state simulation to fail"
  if [ $xcheck_good -eq 0 ]; then
    record "$name" "the simulation fails on the RTL (see $out/xcheck_good.log)"
    continue
  fi
  tests/xcheck/run.sh "$patch" > "$out/$name.log" 2>&1
  status=$?
  grep '^xcheck: FAIL\|^xcheck: PASS' "$out/$name.log"
  if [ $status -ne 0 ] && grep -q '^xcheck: FAIL (.*unknown control outputs)$' "$out/$name.log"; then
    record "$name" passed
  else
    record "$name" "the simulation exited $status"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
