#!/bin/sh
# Build and run the router smoke test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/rtl_c/top_smoke
mkdir -p "$out"
files=$(echo "$root/rtl/rtr_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/rtr_pkg\.sv$'))
echo "top_smoke: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module top_smoke_tb --Mdir "$out/obj" -o top_smoke_tb \
  $files "$root"/sim/models/*.v "$root/tests/unit/top_smoke/top_smoke_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "top_smoke: FAIL (build)"; exit 1; }
"$out/obj/top_smoke_tb" | tee "$out/run.log"
grep -q "^top_smoke: PASS" "$out/run.log"
