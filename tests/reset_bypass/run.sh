#!/bin/bash
# Reset bypass simulation of a netlist

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export TMPDIR=/tmp
results=${CHECK_RESULTS:-build/flow/results/asap7/quercus_rtr/base}
netlist_name=${CHECK_NETLIST:-1_2_yosys.v}
netlist=$results/$netlist_name
out=${RESET_BYPASS_OUT:-build/checks/reset_bypass/${netlist_name%.v}}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "reset_bypass: FAIL ($1)"
  exit 1
}

# Check the inputs
echo "reset_bypass: netlist $netlist"
[ -s "$netlist" ] || fail "no netlist $netlist"
for tool in yosys iverilog vvp; do
  command -v $tool > /dev/null || fail "no $tool"
done
mkdir -p "$out/models"
rm -f "$out"/models/*.v "$out/run.log" "$out/reset_bypass.vvp"

# Build the cell models from the slow Liberty files
# read_liberty leaves out the clock gates, and the project's own models
# replace the Liberty ones of the same name.
echo "reset_bypass: building cell models from Liberty"
libraries=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT RVT SLVT; do
    library=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib* 2> /dev/null)
    [ -n "$library" ] || fail "no Liberty file for $group $flavour"
    libraries="$libraries $library"
  done
done
own_models=$(grep -ho '^module [A-Za-z0-9_]*' sim/models/*.v | awk '{print $2}' | tr '\n' ' ')
reads=""
for library in $libraries; do
  reads="$reads read_liberty -ignore_miss_func $library;"
done
yosys -q -l "$out/models.log" -p "$reads delete $own_models; write_verilog -noattr $out/models/cells.v" > /dev/null 2>&1 \
  || fail "cell models, see $out/models.log"

# Derive the other clock gate sizes from the ICGx2 model
for gate in $(grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
  if ! grep -q "^module $gate\b" sim/models/*.v; then
    sed "s/ICGx2_ASAP7_75t_R/$gate/" sim/models/ICGx2_ASAP7_75t_R.v > "$out/models/$gate.v"
  fi
done

# Check that every cell of the netlist has a model
missing=""
for cell in $(grep -o '^ *[A-Za-z][A-Za-z0-9_]* ' "$netlist" | awk '{print $1}' | sort -u); do
  case $cell in
    module|input|output|inout|wire|assign|endmodule) continue ;;
  esac
  grep -q "^module $cell\b" sim/models/*.v "$out"/models/*.v || missing="$missing $cell"
done
[ -z "$missing" ] || fail "no model for$missing"

# Compile and run
echo "reset_bypass: compiling with iverilog"
iverilog -g2012 -o "$out/reset_bypass.vvp" -s reset_bypass_tb \
  tests/reset_bypass/reset_bypass_tb.v "$netlist" sim/models/*.v "$out"/models/*.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile, see $out/compile.log"; }
echo "reset_bypass: running"
vvp -n "$out/reset_bypass.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q '^reset_bypass: PASS$' "$out/run.log" || fail "no PASS line in $out/run.log"
