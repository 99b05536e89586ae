#!/usr/bin/env bash
# Buffer manager model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
model="$here/buffer_manager.m"
out="${MODEL_OUT:-$root/build/model_bm}"
time_limit=300

# Check tools
for tool in rumur gcc sed timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_buffer_manager: $tool not found (install the Debian package rumur and gcc)" >&2
    exit 2
  fi
done
if [ ! -f "$model" ]; then
  echo "run_buffer_manager: $model is missing" >&2
  exit 2
fi

# Configurations: name, broken switch (or -), changed sizes (or -), expected result
# Packets of 3 flits are needed for an early tail on a body flit. They take one destination
# only, because two destinations with 3-flit packets do not finish within the time limit.
configs=(
  "base - - pass"
  "long_packets - LONGEST=3,DESTS=1 pass"
  "early_free BROKEN_EARLY_FREE - slot read and written in one cycle"
  "no_pop_bypass BROKEN_NO_POP_BYPASS - accepted flit found no free slot"
  "no_free_next_bypass BROKEN_NO_FREE_NEXT_BYPASS - undefined"
  "no_append_bypass BROKEN_NO_APPEND_BYPASS - undefined"
  "no_lookahead_bypass BROKEN_NO_LOOKAHEAD_BYPASS - undefined"
  "cut_marks_read_slot BROKEN_CUT_MARKS_READ_SLOT - framing"
  "no_release BROKEN_NO_RELEASE - owed slots"
)

failures=0
for line in "${configs[@]}"; do
  read -r name switch sizes expected <<<"$line"
  dir="$out/$name"
  rm -rf "$dir"
  mkdir -p "$dir"

  # Turn on the broken switch, if any
  if [ "$switch" = "-" ]; then
    cp "$model" "$dir/model.m"
    threads=2
  else
    sed "s/^\(\s*$switch:\s*\)false;/\1true;/" "$model" > "$dir/model.m"
    threads=1
  fi

  # Change the sizes, if asked
  if [ "$sizes" != "-" ]; then
    for size in ${sizes//,/ }; do
      sed -i "s/^\(\s*${size%%=*}:\s*\)[0-9]*;/\1${size#*=};/" "$dir/model.m"
    done
  fi

  # Generate, compile and run
  echo "run_buffer_manager: $name"
  if ! rumur --threads "$threads" --output "$dir/model.c" "$dir/model.m" > "$dir/rumur.log" 2>&1; then
    echo "run_buffer_manager: $name: rumur failed, see $dir/rumur.log"
    failures=$((failures + 1))
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$dir/model" "$dir/model.c" -lpthread > "$dir/gcc.log" 2>&1; then
    echo "run_buffer_manager: $name: compile failed, see $dir/gcc.log"
    failures=$((failures + 1))
    continue
  fi
  start=$(date +%s)
  timeout "$time_limit" "$dir/model" > "$dir/result.txt" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '[0-9]+ states' "$dir/result.txt" | tail -1)

  # Judge the result
  if [ "$status" -eq 124 ]; then
    verdict="time-out"
  elif [ "$expected" = "pass" ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$dir/result.txt"; then
      verdict="pass"
    else
      verdict="unexpected failure"
    fi
  elif [ "$status" -ne 0 ] && grep -qi "$expected" "$dir/result.txt"; then
    verdict="fails as expected"
  else
    verdict="fault not found"
  fi
  echo "run_buffer_manager: $name: $verdict, ${states:-no state count}, ${seconds} s"
  case "$verdict" in
    pass|"fails as expected") ;;
    *) failures=$((failures + 1)) ;;
  esac
done

echo "run_buffer_manager: $(( ${#configs[@]} - failures )) passed, $failures failed"
[ "$failures" -eq 0 ]
