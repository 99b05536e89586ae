#!/usr/bin/env bash
# Stage input stamp

set -euo pipefail

# Read the arguments
if [ $# -lt 5 ]; then
  echo "stamp: usage: stamp.sh STAMP STAGE SETTINGS PREVIOUS EXTRA FILE..." >&2
  exit 2
fi
stamp=$1
stage=$2
settings=$3
previous=$4
extra=$5
shift 5

# Take the settings before the first stage heading, and those of this stage
section=$(awk -v stage="# $stage stage" '
  /^# .* stage$/ { inside = ($0 == stage); seen = 1; found = found || inside; next }
  !seen || inside { print }
  END { if (!found) exit 3 }
' "$settings") || {
  echo "stamp: $settings has no heading '# $stage stage'" >&2
  exit 1
}

# List every input with its hash
list=$(mktemp)
trap 'rm -f "$list"' EXIT
{
  if [ "$previous" = none ]; then
    echo "none  previous stage"
  else
    if [ ! -f "$previous" ]; then
      echo "stamp: the previous stage's stamp $previous is missing" >&2
      exit 1
    fi
    echo "$(sha256sum < "$previous" | cut -c1-64)  previous stage"
  fi
  echo "$(printf '%s\n' "$section" | sha256sum | cut -c1-64)  $settings, $stage settings"
  echo "$(printf '%s\n' "$extra" | sha256sum | cut -c1-64)  command-line settings"
  for file in "$@"; do
    if [ ! -f "$file" ]; then
      echo "stamp: input $file of stage $stage is missing" >&2
      exit 1
    fi
    sha256sum "$file"
  done
} > "$list"

# Replace the stamp only when an input changed
# The checkout gets new dates every session while build/ persists, so the
# stamp keeps its date, and make keeps the stage, as long as no content moves.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$list" "$stamp"; then
  echo "stamp: $stage inputs unchanged"
else
  if [ -f "$stamp" ]; then
    echo "stamp: $stage inputs changed:"
    { diff "$stamp" "$list" || true; } | sed -n 's/^> /stamp:   /p'
  else
    echo "stamp: $stage has no stamp yet"
  fi
  cat "$list" > "$stamp"
fi
