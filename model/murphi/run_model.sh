#!/usr/bin/env bash
# Link credit model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
model="$here/link_credit.m"
out="${MODEL_OUT:-$root/build/model}"
time_limit=300

# Check tools
for tool in rumur gcc sed timeout awk; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_model: $tool not found (install the Debian package rumur and gcc)" >&2
    exit 2
  fi
done
if [ ! -f "$model" ]; then
  echo "run_model: $model is missing" >&2
  exit 2
fi
mkdir -p "$out" || exit 2

# Configurations
# Each line: name, expected result, extra rumur options, constant settings.
# The expected result is "pass" or the text that the failing check prints.
# A faulty configuration runs on one thread, so that its search is breadth
# first in a fixed order and its counterexample is the same shortest trace
# on every run.
configs=(
  "base|pass||"
  "classes|pass||NUM_CLASSES=2"
  "three_inputs|pass||NUM_SOURCES=3"
  "limits|pass||LIMIT_WRITES=true"
  "broken_limit_change|invariant \"reserved share of every VC kept\" failed|--threads 1|LIMIT_WRITES=true BROKEN_LIMIT_CHANGE=true"
  "broken_no_hold|waiting request bypassed beyond one round|--threads 1|BROKEN_NO_HOLD=true"
  "broken_strict_room|liveness property \"everything delivered\" violated|--threads 1 --deadlock-detection off|RESET_TOTAL=4 BROKEN_STRICT_ROOM=true"
)

failures=0
printf '%-22s %10s %8s  %-8s %s\n' config states seconds verdict expected

for line in "${configs[@]}"; do
  IFS='|' read -r name expected options settings <<<"$line"

  # Run only the named configurations, if any are given
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi

  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "run_model: $name: generating"

  # Set the constants and confirm that each one took
  cp "$model" "$dir/link_credit.m"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key: )[^;]+;/\\1$value;/" "$dir/link_credit.m"
    if ! grep -q -E "^  $key: $value;" "$dir/link_credit.m"; then
      echo "run_model: $name: constant $key not found in the model" >&2
      failures=$((failures + 1))
      continue 2
    fi
  done

  # Generate, compile and run the verifier
  # shellcheck disable=SC2086
  if ! rumur --threads 2 $options "$dir/link_credit.m" --output "$dir/verifier.c" >"$dir/rumur.log" 2>&1; then
    echo "run_model: $name: rumur failed, see $dir/rumur.log" >&2
    failures=$((failures + 1))
    continue
  fi
  echo "run_model: $name: compiling"
  if ! gcc -std=c11 -O2 -mcx16 "$dir/verifier.c" -o "$dir/verifier" -lpthread >"$dir/gcc.log" 2>&1; then
    echo "run_model: $name: gcc failed, see $dir/gcc.log" >&2
    failures=$((failures + 1))
    continue
  fi
  echo "run_model: $name: checking"
  start=$(date +%s%N)
  timeout "$time_limit" "$dir/verifier" >"$dir/result.txt" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { printf "%.1f", (stop - start) / 1e9 }')

  # Read the verdict
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$dir/result.txt" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    verdict=timeout
  elif grep -q "No error found." "$dir/result.txt" && [ "$status" -eq 0 ]; then
    verdict=pass
  elif grep -q "error(s) found." "$dir/result.txt"; then
    verdict=fail
  else
    verdict=unparsed
  fi
  if [ -z "$states" ]; then
    states=unknown
    verdict=unparsed
  fi

  # Compare with the expected result
  if [ "$expected" = pass ]; then
    [ "$verdict" = pass ] && mark=ok || mark=MISMATCH
  elif [ "$verdict" = fail ] && grep -q -F "$expected" "$dir/result.txt"; then
    mark=ok
  else
    mark=MISMATCH
  fi
  [ "$mark" = ok ] || failures=$((failures + 1))
  printf '%-22s %10s %8s  %-8s %s (%s)\n' "$name" "$states" "$seconds" "$verdict" "$expected" "$mark"
done

if [ "$failures" -ne 0 ]; then
  echo "run_model: FAIL, $failures configuration(s) did not give the expected result (logs in $out)"
  exit 1
fi
echo "run_model: PASS, every configuration gave the expected result (traces in $out)"
