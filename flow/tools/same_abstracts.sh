#!/usr/bin/env bash
# Require each early partition abstract to equal the final one
#
# usage: same_abstracts.sh EARLY FINAL [EARLY FINAL]...
# The top is placed and routed against the partitions' early abstracts, written
# before their ECO, and streamed and signed off with the final ones. A
# difference in pins, size or blockages would leave the top's wiring wrong
# against the final block, so the top's ECO stage stops on it.
set -euo pipefail

if [ $# -eq 0 ] || [ $(($# % 2)) -ne 0 ]; then
  echo "same_abstracts.sh: give pairs of early and final abstracts" >&2
  exit 2
fi
status=0
while [ $# -gt 0 ]; do
  early=$1
  final=$2
  shift 2
  for file in "$early" "$final"; do
    if [ ! -f "$file" ]; then
      echo "same_abstracts.sh: $file is missing" >&2
      exit 1
    fi
  done
  if cmp -s "$early" "$final"; then
    echo "abstracts: $(basename "$final") early and final are equal"
  else
    echo "abstracts: $early differs from $final:" >&2
    diff "$early" "$final" | head -20 >&2 || true
    status=1
  fi
done
exit $status
