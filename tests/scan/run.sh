#!/bin/bash
# Scan-shift simulation of the final netlist

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp
export SCAN_OUT=${SCAN_OUT:-build/checks/scan}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$SCAN_OUT/models"

fail() {
  echo "scan_sim: FAIL ($1)"
  exit 1
}

# Write the netlist and trace the chains
echo "scan_sim: writing the netlist${SCAN_ODB:+ of $SCAN_ODB}"
openroad -no_init -no_splash -exit tests/scan/scan_netlist.tcl > "$SCAN_OUT/netlist.log" 2>&1 \
  || { grep '^scan_netlist: ' "$SCAN_OUT/netlist.log"; fail "netlist, see $SCAN_OUT/netlist.log"; }
grep '^scan_netlist: ' "$SCAN_OUT/netlist.log"

# Build the cell models from the slow Liberty files
# read_liberty leaves out the clock gates, and the project's own models
# replace the Liberty ones of the same name.
echo "scan_sim: building cell models from Liberty"
libraries=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    libraries="$libraries $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)"
  done
done
own_models=$(grep -ho '^module [A-Za-z0-9_]*' sim/models/*.v | awk '{print $2}' | tr '\n' ' ')
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$SCAN_OUT/models.log" -p "$reads delete $own_models; write_verilog -noattr $SCAN_OUT/models/cells.v" > /dev/null 2>&1 \
  || fail "cell models, see $SCAN_OUT/models.log"

# Derive the other clock gate sizes from the ICGx2 model
# They differ from it only in drive strength.
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$SCAN_OUT/quercus_rtr.v" | sort -u); do
  if ! grep -q "^module $gate\b" sim/models/*.v; then
    sed "s/ICGx2_ASAP7_75t_R/$gate/" sim/models/ICGx2_ASAP7_75t_R.v > "$SCAN_OUT/models/$gate.v"
  fi
done

# Check that every cell of the netlist has a model
missing=""
for cell in $(grep -o '^ *[A-Za-z][A-Za-z0-9_]* ' "$SCAN_OUT/quercus_rtr.v" | awk '{print $1}' | sort -u); do
  case $cell in
    module|input|output|inout|wire|assign|endmodule) continue ;;
  esac
  grep -q "^module $cell\b" sim/models/*.v "$SCAN_OUT"/models/*.v || missing="$missing $cell"
done
[ -z "$missing" ] || fail "no model for$missing"

# Compile and run
echo "scan_sim: compiling with iverilog"
iverilog -g2012 -o "$SCAN_OUT/scan.vvp" -s scan_shift_tb -s quercus_rtr \
  tests/scan/scan_shift_tb.v "$SCAN_OUT/quercus_rtr.v" sim/models/*.v "$SCAN_OUT"/models/*.v \
  > "$SCAN_OUT/compile.log" 2>&1 || { tail -20 "$SCAN_OUT/compile.log"; fail "compile"; }
echo "scan_sim: running"
(cd "$SCAN_OUT" && vvp -n scan.vvp $(cat plusargs.txt)) > "$SCAN_OUT/run.log" 2>&1
status=$?
cat "$SCAN_OUT/run.log"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^scan_sim: PASS$' "$SCAN_OUT/run.log"
