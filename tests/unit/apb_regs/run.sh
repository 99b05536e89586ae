#!/bin/sh
# Build and run the APB register unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/rtl_c/apb_regs}
mkdir -p "$out"
for vcs in 4 2 3; do
  echo "apb_regs: building with NUM_VCS=$vcs"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 -GNUM_VCS=$vcs \
    --top-module apb_regs_tb --Mdir "$out/vcs$vcs" -o apb_regs_tb \
    "$root/rtl/rtr_pkg.sv" "$root/rtl/rtr_sync.sv" "$root/rtl/rtr_clock_gate.sv" \
    "$root/sim/models/ICGx2_ASAP7_75t_R.v" "$root/rtl/rtr_config_shadow.sv" \
    "$root/rtl/rtr_error_counters.sv" "$root/rtl/rtr_apb_regs.sv" \
    "$root/tests/unit/apb_regs/apb_regs_tb.sv" > "$out/build_vcs$vcs.log" 2>&1 \
    || { cat "$out/build_vcs$vcs.log"; echo "apb_regs: FAIL (build)"; exit 1; }
  "$out/vcs$vcs/apb_regs_tb" | tee "$out/run_vcs$vcs.log"
  grep -q "^apb_regs: PASS" "$out/run_vcs$vcs.log" || exit 1
done
