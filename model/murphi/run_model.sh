#!/usr/bin/env bash
# Link credit model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
model="$here/link_credit.m"
out="${MODEL_OUT:-$root/build/model}"
build_jobs=2
time_limit=300
memory_limit_kb=$((3 * 1024 * 1024))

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
# on every run. Its scenario covers are switched off, because a fault can make
# a scenario unreachable and the verifier then stops before the liveness check.
configs=(
  "base|pass||"
  "classes|pass||NUM_CLASSES=2"
  "three_inputs|pass||NUM_SOURCES=3"
  "limits|pass||LIMIT_WRITES=true"
  "broken_limit_change|invariant \"reserved share of every VC kept\" failed|--threads 1|LIMIT_WRITES=true BROKEN_LIMIT_CHANGE=true"
  "broken_no_hold|waiting request bypassed beyond one round|--threads 1|BROKEN_NO_HOLD=true"
  "broken_strict_room|liveness property \"everything delivered\" violated|--threads 1 --deadlock-detection off|RESET_TOTAL=4 BROKEN_STRICT_ROOM=true"
  "broken_hold_never_set|held packet passed in its class|--threads 1|BROKEN_HOLD_NEVER_SET=true"
  "broken_hold_early_release|held packet passed in its class|--threads 1|BROKEN_HOLD_EARLY_RELEASE=true"
  "broken_grant_while_down|stored flit that the output does not count|--threads 1|BROKEN_GRANT_WHILE_DOWN=true"
  "broken_credit_while_down|credit counted for a flit that the output does not count|--threads 1|BROKEN_CREDIT_WHILE_DOWN=true"
  "broken_counts_kept|invariant \"count matches flits and credits\" failed|--threads 1|BROKEN_COUNTS_KEPT=true"
  "broken_up_not_idle|credit counted for a flit that the output does not count|--threads 1|BROKEN_UP_NOT_IDLE=true"
  "broken_short_quiet|credit counted for a flit that the output does not count|--threads 1|QUIET_CYCLES=2"
  "broken_short_low|stored flit that the output does not count|--threads 1|LOW_CYCLES=1"
)

# Keep only the named configurations, if any are given
selected=()
for line in "${configs[@]}"; do
  name=${line%%|*}
  if [ $# -eq 0 ] || [[ " $* " == *" $name "* ]]; then
    selected+=("$line")
  fi
done

# Generate and compile one verifier
# The outcome goes to build.status, which the check below reads.
build() {
  local name=$1 expected=$2 options=$3 settings=$4
  local dir="$out/$name"
  local key value setting

  # set the constants and confirm that each one took
  cp "$model" "$dir/link_credit.m"
  if [ "$expected" != pass ]; then
    settings="$settings COVERS=false"
  fi
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    sed -i -E "s/^(  $key: )[^;]+;/\\1$value;/" "$dir/link_credit.m"
    if ! grep -q -E "^  $key: $value;" "$dir/link_credit.m"; then
      echo "constant $key not found in the model" >"$dir/build.status"
      return
    fi
  done

  # shellcheck disable=SC2086
  if ! rumur --threads 2 --pack-state off $options "$dir/link_credit.m" --output "$dir/verifier.c" >"$dir/rumur.log" 2>&1; then
    echo "rumur failed, see $dir/rumur.log" >"$dir/build.status"
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 "$dir/verifier.c" -o "$dir/verifier" -lpthread >"$dir/gcc.log" 2>&1; then
    echo "gcc failed, see $dir/gcc.log" >"$dir/build.status"
    return
  fi
  echo ok >"$dir/build.status"
}

# Build every verifier, two at a time
for line in "${selected[@]}"; do
  IFS='|' read -r name expected options settings <<<"$line"
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  while [ "$(jobs -r -p | wc -l)" -ge "$build_jobs" ]; do
    wait -n
  done
  echo "run_model: $name: generating and compiling"
  build "$name" "$expected" "$options" "$settings" &
done
wait

failures=0
echo "run_model: checking, verifiers capped at $((memory_limit_kb / 1024)) MB and ${time_limit} s each"
printf '%-26s %10s %11s %8s  %-8s %s\n' config states rules seconds verdict expected

for line in "${selected[@]}"; do
  IFS='|' read -r name expected options settings <<<"$line"
  dir="$out/$name"

  # Skip a configuration that did not build
  status=$(cat "$dir/build.status" 2>/dev/null || echo "build did not finish")
  if [ "$status" != ok ]; then
    echo "run_model: $name: $status" >&2
    failures=$((failures + 1))
    continue
  fi

  # Run the verifier under the memory and time limits
  echo "run_model: $name: checking"
  start=$(date +%s%N)
  (ulimit -v "$memory_limit_kb" && exec timeout "$time_limit" "$dir/verifier") >"$dir/result.txt" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v stop="$(date +%s%N)" 'BEGIN { printf "%.1f", (stop - start) / 1e9 }')

  # Read the verdict
  states=$(sed -n -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired.*/\1/p' "$dir/result.txt" | tail -n 1)
  rules=$(sed -n -E 's/^[[:space:]]*[0-9]+ states, ([0-9]+) rules fired.*/\1/p' "$dir/result.txt" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    verdict=timeout
  elif grep -q "No error found." "$dir/result.txt" && [ "$status" -eq 0 ]; then
    verdict=pass
  elif grep -q "error(s) found." "$dir/result.txt"; then
    verdict=fail
  else
    verdict=unparsed
  fi
  if [ -z "$states" ] || [ -z "$rules" ]; then
    states=unknown
    rules=unknown
    [ "$verdict" = timeout ] || verdict=unparsed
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
  printf '%-26s %10s %11s %8s  %-8s %s (%s)\n' "$name" "$states" "$rules" "$seconds" "$verdict" "$expected" "$mark"
done

if [ "$failures" -ne 0 ]; then
  echo "run_model: FAIL, $failures configuration(s) did not give the expected result (logs in $out)"
  exit 1
fi
echo "run_model: PASS, every configuration gave the expected result (traces in $out)"
