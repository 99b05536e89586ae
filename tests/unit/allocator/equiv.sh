#!/bin/sh
# Allocator equivalence proof
# Usage: equiv.sh [change.patch]
# Proves the allocator of commit GATE (1ebf370, its form with both read cases arbitrated) equal
# to the allocator of a reference commit (the RTL freeze) at two, three and four VCs: every output
# and every register, from any state that both share, by a point-by-point proof and then an
# induction. Later changes that move state between the allocator and the output ports are proven
# against GATE by tests/unit/allocation_core/equiv.sh. With GATE empty, rtl/ is the gate. The two read cases of the input arbiters are arbitrated in
# parallel here, so take_second is no longer the same signal on both sides (it now leaves out
# read_head, which picks between the cases later) and is kept out of the matching. With a patch
# argument the patch is applied to a copy of rtl/ first, and the proof is expected to fail.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/unit/allocator_equiv}
REFERENCE=${REFERENCE:-b76a19d}
GATE=${GATE-1ebf370}
RTL=$ROOT/rtl
mkdir -p "$BUILD"

# Take the gate from git when a commit is named
if [ -n "$GATE" ]; then
  rm -rf "$BUILD/gate"
  mkdir -p "$BUILD/gate/rtl"
  for unit in rtr_pkg rtr_round_robin rtr_allocator; do
    git -C "$ROOT" show "$GATE:rtl/$unit.sv" > "$BUILD/gate/rtl/$unit.sv" \
      || { echo "FAIL allocator equivalence: no $unit at $GATE"; exit 1; }
  done
  RTL=$BUILD/gate/rtl
fi

if [ $# -gt 0 ]; then
  rm -rf "$BUILD/patched"
  mkdir -p "$BUILD/patched"
  cp -r "$RTL" "$BUILD/patched/"
  patch -s -d "$BUILD/patched" -p1 < "$1" || { echo "FAIL allocator equivalence (patch)"; exit 1; }
  RTL=$BUILD/patched/rtl
fi

# Take the reference allocator from git, under a name of its own
git -C "$ROOT" show "$REFERENCE:rtl/rtr_allocator.sv" \
  | sed 's/^module rtr_allocator$/module rtr_allocator_reference/' > "$BUILD/reference.sv"
grep -q '^module rtr_allocator_reference$' "$BUILD/reference.sv" \
  || { echo "FAIL allocator equivalence: no module line in the reference"; exit 1; }
echo take_second > "$BUILD/blacklist"

status=0
for vcs in ${VCS_LIST:-2 3 4}; do
  echo "prove rtr_allocator ${GATE:-of rtl/} NUM_VCS=$vcs against $REFERENCE"
  cat > "$BUILD/vcs$vcs.ys" <<EOS
read_slang -G NUM_VCS=$vcs $RTL/rtr_pkg.sv $RTL/rtr_round_robin.sv $BUILD/reference.sv --top rtr_allocator_reference
proc
memory
flatten
opt_clean
rename -top gold
design -stash gold
read_slang -G NUM_VCS=$vcs $RTL/rtr_pkg.sv $RTL/rtr_round_robin.sv $RTL/rtr_allocator.sv --top rtr_allocator
proc
memory
flatten
opt_clean
rename -top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist $BUILD/blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 0
equiv_induct -seq 1
tee -o $BUILD/vcs$vcs.status equiv_status
EOS
  if ! yosys -q -l "$BUILD/vcs$vcs.log" "$BUILD/vcs$vcs.ys" > /dev/null 2>&1; then
    echo "  yosys failed, see $BUILD/vcs$vcs.log"
    status=1
    continue
  fi
  # The status must name a count of cells with every one proven
  line=$(grep 'Of those cells' "$BUILD/vcs$vcs.status" || true)
  echo "  $line"
  case "$line" in
    *" are proven and 0 are unproven."*) ;;
    *) status=1 ;;
  esac
  grep -q 'Found [1-9][0-9]* \$equiv cells' "$BUILD/vcs$vcs.status" || status=1
done

if [ $status -eq 0 ]; then
  echo "PASS allocator equivalence"
else
  echo "FAIL allocator equivalence"
fi
exit $status
