#!/bin/sh
# Build and run the reset synchroniser unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/rtl_c/reset_sync}
mkdir -p "$out"
echo "reset_sync: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module reset_sync_tb --Mdir "$out/obj" -o reset_sync_tb \
  "$root/rtl/rtr_reset_sync.sv" "$root/sim/models/DFFASRHQNx1_ASAP7_75t_R.v" \
  "$root/tests/unit/reset_sync/reset_sync_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "reset_sync: FAIL (build)"; exit 1; }
"$out/obj/reset_sync_tb" | tee "$out/run.log"
grep -q "^reset_sync: PASS" "$out/run.log"
