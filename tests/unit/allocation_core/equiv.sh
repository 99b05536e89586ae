#!/bin/sh
# Allocation core equivalence proof
# Usage: equiv.sh [change.patch]
# Proves, at two, three and four VCs, by a point-by-point proof and then an induction over every
# output and every register and wire that both sides share:
# - the allocator and the seven output ports of rtl/, wired as in quercus_rtr (wrapper.sv),
#   equal to those of a reference commit (wrapper_reference.sv). Since the reference, the
#   allocator keeps each output's link state and each buffer manager's filler flags in registers
#   of its own, loaded from their figures for the next cycle, and keeps its holds in registers
#   that already leave out the class granted in the last cycle. The reference side takes the
#   filler flags from a register of the next values, as its buffer managers hold them;
# - the buffer manager of rtl/ with that register on its filler flags' next value
#   (wrapper_buffer_manager.sv) equal to the reference buffer manager, which shows its own flags
#   (wrapper_buffer_manager_reference.sv). Together the two show that the allocator's copy of
#   the flags equals the buffer manager's.
# The clock gate cell is read as a plain wire on both sides (icg_stub.v). With a patch argument
# the patch is applied to a copy of rtl/ first, and the proof is expected to fail.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/unit/allocation_core
BUILD=${BUILD:-$ROOT/build/unit/allocation_core_equiv}
REFERENCE=${REFERENCE:-1ebf370}
RTL=$ROOT/rtl
mkdir -p "$BUILD"

if [ $# -gt 0 ]; then
  rm -rf "$BUILD/patched"
  mkdir -p "$BUILD/patched"
  cp -r "$ROOT/rtl" "$BUILD/patched/"
  patch -s -d "$BUILD/patched" -p1 < "$1" || { echo "FAIL allocation core equivalence (patch)"; exit 1; }
  RTL=$BUILD/patched/rtl
fi

# Take the reference units from git
mkdir -p "$BUILD/reference"
for unit in rtr_pkg rtr_round_robin rtr_crossbar rtr_clock_gate rtr_allocator rtr_output_port rtr_buffer_manager; do
  git -C "$ROOT" show "$REFERENCE:rtl/$unit.sv" > "$BUILD/reference/$unit.sv" \
    || { echo "FAIL allocation core equivalence: no $unit at $REFERENCE"; exit 1; }
done
status=0

# prove NAME "UNITS" GOLD_WRAPPER GATE_WRAPPER TOP
prove() {
  name=$1
  GOLD=$(for u in $2; do printf '%s ' "$BUILD/reference/$u"; done)
  GATE=$(for u in $2; do printf '%s ' "$RTL/$u"; done)
  for vcs in ${VCS_LIST:-2 3 4}; do
    echo "prove the $name NUM_VCS=$vcs against $REFERENCE"
    cat > "$BUILD/$name$vcs.ys" <<EOS
read_verilog $HERE/icg_stub.v
read_slang -G NUM_VCS=$vcs $GOLD $HERE/$3 --top $5
hierarchy -top $5
proc
memory
flatten
opt_clean
rename -top gold
design -stash gold
read_verilog $HERE/icg_stub.v
read_slang -G NUM_VCS=$vcs $GATE $HERE/$4 --top $5
hierarchy -top $5
proc
memory
flatten
opt_clean
rename -top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 0
equiv_induct -seq 1
tee -o $BUILD/$name$vcs.status equiv_status
EOS
    if ! yosys -q -l "$BUILD/$name$vcs.log" "$BUILD/$name$vcs.ys" > /dev/null 2>&1; then
      echo "  yosys failed, see $BUILD/$name$vcs.log"
      status=1
      continue
    fi
    # The status must name a count of cells with every one proven
    line=$(grep 'Of those cells' "$BUILD/$name$vcs.status" || true)
    echo "  $line"
    case "$line" in
      *" are proven and 0 are unproven."*) ;;
      *) status=1 ;;
    esac
    grep -q 'Found [1-9][0-9]* \$equiv cells' "$BUILD/$name$vcs.status" || status=1
  done
}

prove core "rtr_pkg.sv rtr_round_robin.sv rtr_crossbar.sv rtr_clock_gate.sv rtr_allocator.sv rtr_output_port.sv" \
  wrapper_reference.sv wrapper.sv rtr_allocation_core
prove buffer_manager "rtr_pkg.sv rtr_clock_gate.sv rtr_buffer_manager.sv" \
  wrapper_buffer_manager_reference.sv wrapper_buffer_manager.sv rtr_buffer_manager_flags

if [ $status -eq 0 ]; then
  echo "PASS allocation core equivalence"
else
  echo "FAIL allocation core equivalence"
fi
exit $status
