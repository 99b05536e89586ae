#!/bin/sh
# Build and run the buffer manager unit test at each VC count
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl_a/buffer_manager}
status=0
for vcs in 2 3 4; do
  echo "== NUM_VCS $vcs"
  mkdir -p "$build"
  verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-WIDTHTRUNC \
    -GNUM_VCS=$vcs --top-module tb_buffer_manager -Mdir "$build/vcs$vcs" -o sim \
    "$root/rtl/rtr_pkg.sv" "$root/rtl/rtr_clock_gate.sv" "$root/sim/models/ICGx2_ASAP7_75t_R.v" \
    "$root/rtl/rtr_buffer_manager.sv" "$root/tests/unit/buffer_manager/tb_buffer_manager.sv" > "$build.vcs$vcs.log" 2>&1 \
    || { cat "$build.vcs$vcs.log"; exit 1; }
  "$build/vcs$vcs/sim" | tee "$build.vcs$vcs.run.log"
  grep -q '^PASS' "$build.vcs$vcs.run.log" || status=1
done
for case in "$root"/tests/cases/buffer_manager/*.txt; do
  echo "== case $(basename "$case")"
  "$build/vcs4/sim" +case="$case" > "$build.case.log"
  cat "$build.case.log"
  grep -q '^PASS' "$build.case.log" || status=1
done
if [ $status -eq 0 ]; then echo "buffer manager: PASS"; else echo "buffer manager: FAIL"; fi
exit $status
