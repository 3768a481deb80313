#!/usr/bin/env bash
# Content stamp of a flow stage
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: stamp.sh STAMP [-v TEXT]... FILE..." >&2
  exit 2
fi
stamp=$1
shift

# Collect values and files
values=()
files=()
while [ $# -gt 0 ]; do
  if [ "$1" = "-v" ]; then
    [ $# -ge 2 ] || { echo "stamp.sh: -v needs a value" >&2; exit 2; }
    values+=("$2")
    shift 2
  else
    files+=("$1")
    shift
  fi
done

# Refuse a missing input
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "stamp.sh: $stamp: input $file is missing" >&2
    exit 1
  fi
done

# Hash values, then files in name order
hash=$(
  for value in "${values[@]}"; do
    printf 'value %s\n' "$value"
  done
  printf '%s\n' "${files[@]}" | LC_ALL=C sort -u | while read -r file; do
    printf 'file %s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
)
hash=$(printf '%s\n' "$hash" | sha256sum | cut -d' ' -f1)

# Rewrite the stamp only on a change. Make compares the stamp's date after
# this runs, so a stage is redone only when its inputs' content changed.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  exit 0
fi
printf '%s\n' "$hash" > "$stamp"
echo "stamp: inputs of $stamp changed"
