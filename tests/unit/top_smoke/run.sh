#!/bin/sh
# Build and run the router smoke test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build/rtl_c/top_smoke}
mkdir -p "$out"
files=$(echo "$root/rtl/rtr_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v '/rtr_pkg\.sv$'))
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# Lint the whole router with both readers at each VC count
for vcs in 2 3 4; do
  echo "top_smoke: lint quercus_rtr NUM_VCS=$vcs"
  verilator --lint-only -Wall -Wno-UNUSEDPARAM -GNUM_VCS=$vcs --top-module quercus_rtr $files "$root"/sim/models/*.v
  TMPDIR=/tmp yosys -q -p "read_liberty -lib $cells/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_liberty -lib $cells/fakeregfile_64x64.lib; read_slang -G NUM_VCS=$vcs $files --top quercus_rtr; hierarchy -top quercus_rtr; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr"
done

echo "top_smoke: building"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module top_smoke_tb --Mdir "$out/obj" -o top_smoke_tb \
  $files "$root"/sim/models/*.v "$root/tests/unit/top_smoke/top_smoke_tb.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "top_smoke: FAIL (build)"; exit 1; }
"$out/obj/top_smoke_tb" | tee "$out/run.log"
grep -q "^top_smoke: PASS" "$out/run.log"
