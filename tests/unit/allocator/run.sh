#!/bin/sh
# Build and run the allocator test for every NUM_VCS
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_b/allocator}
RTL="$ROOT/rtl/rtr_pkg.sv $ROOT/rtl/rtr_clock_gate.sv $ROOT/sim/models/ICGx2_ASAP7_75t_R.v $ROOT/rtl/rtr_crossbar.sv $ROOT/rtl/rtr_round_robin.sv $ROOT/rtl/rtr_allocator.sv $ROOT/rtl/rtr_output_port.sv"
mkdir -p "$BUILD"
status=0
for vcs in ${VCS_LIST:-2 3 4}; do
  echo "building NUM_VCS=$vcs"
  verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_VCS=$vcs --top-module tb_allocator -Mdir "$BUILD/vcs$vcs" \
    $RTL "$ROOT/tests/unit/allocator/tb_allocator.sv" > "$BUILD/vcs$vcs.log" 2>&1 \
    || { echo "FAIL build NUM_VCS=$vcs, see $BUILD/vcs$vcs.log"; status=1; continue; }
  "$BUILD/vcs$vcs/Vtb_allocator" | tee "$BUILD/vcs$vcs/run.log"
  grep -q '^PASS' "$BUILD/vcs$vcs/run.log" || status=1
done
if [ $status -eq 0 ]; then echo "PASS allocator unit test"; else echo "FAIL allocator unit test"; fi
exit $status
