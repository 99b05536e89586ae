#!/bin/sh
# Build and run the output port unit test for every NUM_VCS
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_b/output_port}
RTL="$ROOT/rtl/rtr_pkg.sv $ROOT/rtl/rtr_clock_gate.sv $ROOT/sim/models/ICGx2_ASAP7_75t_R.v $ROOT/rtl/rtr_crossbar.sv $ROOT/rtl/rtr_output_port.sv"
mkdir -p "$BUILD"
status=0
for vcs in 2 3 4; do
  echo "building NUM_VCS=$vcs"
  verilator --binary --timing -j 2 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style \
    -GNUM_VCS=$vcs --top-module tb_output_port -Mdir "$BUILD/vcs$vcs" \
    $RTL "$ROOT/tests/unit/output_port/tb_output_port.sv" > "$BUILD.vcs$vcs.log" 2>&1 \
    || { echo "FAIL build NUM_VCS=$vcs, see $BUILD.vcs$vcs.log"; status=1; continue; }
  "$BUILD/vcs$vcs/Vtb_output_port" | tee "$BUILD/vcs$vcs/run.log"
  grep -q '^PASS' "$BUILD/vcs$vcs/run.log" || status=1
done
[ $status -eq 0 ] && echo "PASS output port unit test" || echo "FAIL output port unit test"
exit $status
