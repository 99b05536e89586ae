#!/bin/sh
# Four-state check of the whole top in Icarus.
# Usage: run.sh [rtl_dir | change.patch]
# With no argument the project's rtl/ is checked. A patch is applied to a
# copy of rtl/ under build/, which is how the cases in tests/cases/ are run.
#
# The RTL is elaborated by yosys read_slang and its Verilog output is
# simulated, because Icarus 13 does not read every construct of the RTL and
# because yosys muxes pass an unknown select on where an RTL if statement
# would take the else branch and hide it. Kit cells and the macro stay
# behavioural models from sim/models/.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks/xcheck
mkdir -p "$out"
export TMPDIR=/tmp

# Pick the RTL
rtl=$root/rtl
case "${1:-}" in
  *.patch)
    echo "xcheck: applying $1 to a copy of rtl/"
    rm -rf "$out/patched"
    mkdir -p "$out/patched"
    cp -r "$root/rtl" "$out/patched/"
    patch -s -d "$out/patched" -p1 < "$1" || { echo "xcheck: FAIL (patch)"; exit 1; }
    rtl=$out/patched/rtl
    ;;
  "")
    ;;
  *)
    rtl=$1
    ;;
esac

# Elaborate the top
echo "xcheck: elaborating $rtl with yosys"
files=$(ls "$rtl"/rtr_pkg.sv; ls "$rtl"/*.sv | grep -v '/rtr_pkg\.sv$')
yosys -q -l "$out/yosys.log" -p "read_verilog -lib $root/sim/models/*.v; \
  read_slang $(echo $files) --top quercus_rtr; hierarchy -top quercus_rtr; proc; opt_clean; \
  write_verilog -noattr $out/quercus_rtr_elab.v" \
  || { echo "xcheck: FAIL (elaboration)"; exit 1; }

# Compile and run
echo "xcheck: compiling with iverilog"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb "$out/quercus_rtr_elab.v" \
  "$root"/sim/models/*.v "$root/tests/xcheck/xcheck_tb.sv" \
  || { echo "xcheck: FAIL (compile)"; exit 1; }
echo "xcheck: running"
vvp -n "$out/xcheck.vvp" > "$out/run.log" || { cat "$out/run.log"; echo "xcheck: FAIL (simulator)"; exit 1; }
cat "$out/run.log"
grep -q '^xcheck: PASS$' "$out/run.log"
