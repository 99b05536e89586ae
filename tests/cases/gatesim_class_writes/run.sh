#!/bin/bash
# Reset cone under sign-off's Verilator command and under Icarus

set -u
cd "$(dirname "$0")/../../.."
case_dir=tests/cases/gatesim_class_writes
out=${CASE_OUT:-build/checks/gatesim_class_writes}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "gatesim_class_writes: FAIL ($1)"
  exit 1
}

for tool in verilator make iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
echo "gatesim_class_writes: $(verilator --version), $(iverilog -V 2>&1 | head -1)"

# Build with the flags of sign-off's gatesim build: VARIANT DEFINES...
# The warnings that sign-off turns off are left on here, so that the log shows
# that Verilator warns of nothing on the cone.
build_verilator() {
  local variant=$1
  shift
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wall -Wno-DECLFILENAME -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= "$@" --Mdir "$out/$variant" --cc --main --exe --prefix Vbench \
    --top-module reset_cone_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 $case_dir/reset_cone.v $case_dir/reset_cone_tb.sv > "$out/$variant.build.log" 2>&1 \
    && make -s -C "$out/$variant" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
      > "$out/$variant.compile.log" 2>&1
}

# Run a build and keep its verdict line: LOG COMMAND...
verdict() {
  local log=$1
  shift
  local status line
  timeout 60 "$@" > "$log" 2>&1
  status=$?
  line=$(grep -m1 '^reset_cone_tb: \(PASS\|FAIL (\)' "$log")
  [ -n "$line" ] || line="reset_cone_tb: no verdict (exit $status)"
  echo "${line#reset_cone_tb: }"
}

# Build both drivers in both simulators
for variant in class pin_copy; do
  defines=""
  [ $variant = pin_copy ] && defines=-DPIN_COPY
  echo "gatesim_class_writes: building $variant in Verilator"
  build_verilator $variant $defines || fail "Verilator build of $variant, see $out/$variant.build.log"
  echo "gatesim_class_writes: building $variant in Icarus"
  iverilog -g2012 $defines -o "$out/$variant.vvp" -s reset_cone_tb $case_dir/reset_cone.v $case_dir/reset_cone_tb.sv \
    > "$out/$variant.icarus.log" 2>&1 || fail "Icarus build of $variant, see $out/$variant.icarus.log"
done
warnings=$(grep -h '%Warning' "$out"/class.build.log | grep -c 'reset_cone\.v')
echo "gatesim_class_writes: $warnings Verilator warnings on the cone"

# Run from a random start and from all ones, as sign-off does
declare -A result
for variant in class pin_copy; do
  result[$variant,random]=$(verdict "$out/$variant.random.log" "$out/$variant/bench" \
    +verilator+seed+1 +verilator+rand+reset+2 +verilator+seed+1)
  result[$variant,ones]=$(verdict "$out/$variant.ones.log" "$out/$variant/bench" \
    +verilator+seed+1 +verilator+rand+reset+1)
  result[$variant,icarus]=$(verdict "$out/$variant.icarus.run.log" vvp -n "$out/$variant.vvp")
  for run in random ones icarus; do
    echo "gatesim_class_writes: $variant, $run: ${result[$variant,$run]}"
  done
done
grep -h 'bypass reads' "$out"/class.random.log | head -3

# Judge
[ "${result[class,icarus]}" = PASS ] || fail "Icarus fails the class driver, so the harness is wrong"
[ "${result[pin_copy,icarus]}" = PASS ] || fail "Icarus fails the pin copy, so the harness is wrong"
if [ "${result[class,random]}" != PASS ] || [ "${result[class,ones]}" != PASS ]; then
  fail "Verilator and Icarus differ on the class driver"
fi
[ "${result[pin_copy,random]}" = PASS ] && [ "${result[pin_copy,ones]}" = PASS ] \
  || fail "Verilator fails the pin copy"
echo "gatesim_class_writes: PASS"
