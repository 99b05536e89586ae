#!/bin/bash
# Reset bypass check on a netlist with the bypass held at 0

set -u
cd "$(dirname "$0")/../.."
results=${CHECK_RESULTS:-build/flow/results/asap7/quercus_rtr/base}
netlist_name=${CHECK_NETLIST:-1_2_yosys.v}
out=build/checks/reset_bypass/broken_${netlist_name%.v}
mkdir -p "$out/input"

fail() {
  echo "reset_bypass_broken: FAIL ($1)"
  exit 1
}

[ -s "$results/$netlist_name" ] || fail "no netlist $results/$netlist_name"

# Find the bypass term of the core reset
# The core reset is an AO21 (and its AOI21 twin) of ~scan_mode and the second
# synchroniser stage, ORed with the bypass term scan_mode & ~rst_n on pin B.
# Tying scan_mode to 0 would not do as a bad input, because the first
# synchroniser stage still asserts the reset asynchronously.
term=$(awk '/\.A2\(\\u_reset_sync_core\.second_qn \)/ { getline; if (match($0, /\.B\([^)]*\)/)) print substr($0, RSTART + 3, RLENGTH - 4) }' \
  "$results/$netlist_name" | sort -u)
[ "$(echo "$term" | wc -w)" -eq 1 ] || fail "bypass term not found, got '$term'"
echo "reset_bypass_broken: bypass term is net $term"

# Copy the netlist with that term tied to 0 wherever it is read
sed "s/\.B($term)/.B(1'b0)/" "$results/$netlist_name" > "$out/input/$netlist_name"
uses=$(grep -c "[(.]$term[ )]" "$results/$netlist_name")
tied=$(diff "$results/$netlist_name" "$out/input/$netlist_name" | grep -c '^>')
echo "reset_bypass_broken: $tied of $((uses - 1)) readers of $term tied to 0"
[ "$tied" -ge 1 ] && [ "$tied" -eq $((uses - 1)) ] || fail "not every reader of $term was tied"

# Run the check and expect only the scan_mode 1 reset to fail
CHECK_RESULTS=$out/input CHECK_NETLIST=$netlist_name RESET_BYPASS_OUT=$out/run \
  tests/reset_bypass/run.sh > "$out/check.log" 2>&1
status=$?
grep '^reset_bypass: ' "$out/check.log"
[ $status -ne 0 ] || fail "the check passed on the broken netlist"
grep -q '^reset_bypass: scan_mode 0 reset, ready pins low' "$out/check.log" \
  || fail "the scan_mode 0 reset did not pass, so the check failed for another reason"
grep -q '^reset_bypass: FAIL (scan_mode 1 reset' "$out/check.log" \
  || fail "no scan_mode 1 failure in $out/check.log"
echo "reset_bypass_broken: PASS"
