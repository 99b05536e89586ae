#!/bin/sh
# Build and run the APB register unit testbench
# Usage: run.sh [change.patch]
# With a patch argument the patch is applied to a copy of rtl/ first, and the run is expected to fail.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/rtl_c/apb_regs}
rtl=$root/rtl
mkdir -p "$out"

# Apply a bad input to a copy of the RTL
if [ $# -gt 0 ]; then
  rm -rf "$out/patched"
  mkdir -p "$out/patched"
  cp -r "$root/rtl" "$out/patched/"
  patch -s -d "$out/patched" -p1 < "$1" || { echo "apb_regs: FAIL (patch)"; exit 1; }
  rtl=$out/patched/rtl
fi

for vcs in 4 2 3; do
  echo "apb_regs: building with NUM_VCS=$vcs"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -GNUM_VCS=$vcs \
    --top-module apb_regs_tb --Mdir "$out/vcs$vcs" -o apb_regs_tb \
    "$rtl/rtr_pkg.sv" "$rtl/rtr_sync.sv" "$rtl/rtr_clock_gate.sv" \
    "$root/sim/models/ICGx2_ASAP7_75t_R.v" "$rtl/rtr_config_shadow.sv" \
    "$rtl/rtr_error_counters.sv" "$rtl/rtr_apb_regs.sv" \
    "$root/tests/unit/apb_regs/apb_regs_tb.sv" > "$out/build_vcs$vcs.log" 2>&1 \
    || { cat "$out/build_vcs$vcs.log"; echo "apb_regs: FAIL (build)"; exit 1; }
  "$out/vcs$vcs/apb_regs_tb" | tee "$out/run_vcs$vcs.log"
  grep -q "^apb_regs: PASS" "$out/run_vcs$vcs.log" || exit 1
done
