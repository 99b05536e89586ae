#!/bin/sh
# Output port unit test
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/rtl_b2/output_port}
mkdir -p "$BUILD"
RTL="$ROOT/rtl/rtr_pkg.sv $ROOT/rtl/rtr_clock_gate.sv $ROOT/rtl/rtr_crossbar.sv $ROOT/rtl/rtr_output_port.sv"
MODEL="$ROOT/sim/models/ICGx2_ASAP7_75t_R.v"
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
status=0

for vcs in ${VCS_LIST:-2 3 4}; do
  # Lint with both readers
  echo "lint rtr_output_port NUM_VCS=$vcs"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GNUM_VCS=$vcs --top-module rtr_output_port $RTL $MODEL || status=1
  TMPDIR=/tmp yosys -q -p "read_liberty -lib $CELLS; read_slang -G NUM_VCS=$vcs $RTL --top rtr_output_port; hierarchy -top rtr_output_port; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr" || status=1

  # Build and run the testbench
  echo "build tb_output_port NUM_VCS=$vcs"
  if ! verilator --binary --timing -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
      -GNUM_VCS=$vcs --top-module tb_output_port -Mdir "$BUILD/vcs$vcs" \
      $RTL $MODEL "$ROOT/tests/unit/output_port/tb_output_port.sv" > "$BUILD/vcs$vcs.log" 2>&1; then
    echo "FAIL build NUM_VCS=$vcs, see $BUILD/vcs$vcs.log"
    status=1
    continue
  fi
  echo "run tb_output_port NUM_VCS=$vcs"
  "$BUILD/vcs$vcs/Vtb_output_port" | tee "$BUILD/vcs$vcs/run.log"
  grep -q '^PASS' "$BUILD/vcs$vcs/run.log" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS output port unit test"
else
  echo "FAIL output port unit test"
fi
exit $status
