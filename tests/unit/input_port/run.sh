#!/bin/sh
# Build and run the input port unit test for a torus and the injection port at each VC count
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/rtl_a/input_port}
status=0
for setting in "1 4" "0 2" "6 3" "4 4"; do
  set -- $setting
  name=port$1_vcs$2
  echo "== PORT $1, NUM_VCS $2"
  mkdir -p "$build"
  verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --x-assign unique --x-initial unique -GPORT=$1 -GNUM_VCS=$2 --top-module tb_input_port -Mdir "$build/$name" -o sim \
    "$root/rtl/rtr_pkg.sv" "$root/rtl/rtr_clock_gate.sv" "$root/sim/models/ICGx2_ASAP7_75t_R.v" \
    "$root/sim/models/fakeregfile_64x64.v" "$root/rtl/rtr_sram_64x64.sv" "$root/rtl/rtr_route_compute.sv" \
    "$root/rtl/rtr_buffer_manager.sv" "$root/rtl/rtr_input_port.sv" "$root/tests/unit/input_port/tb_input_port.sv" \
    > "$build/$name.build.log" 2>&1 || { cat "$build/$name.build.log"; exit 1; }
  "$build/$name/sim" +verilator+seed+1 | tee "$build/$name.run.log"
  grep -q '^PASS' "$build/$name.run.log" || status=1
done
if [ $status -eq 0 ]; then echo "input port: PASS"; else echo "input port: FAIL"; fi
exit $status
