#!/usr/bin/env bash
# Full rebuild and sign-off
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-7}
out=$build/signoff-logs
mkdir -p "$out"
results=()

# Run one step, log it, and keep its outcome
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "signoff: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    results+=("PASS $name")
    echo "signoff: $name passed in $((SECONDS - started)) s"
  else
    results+=("FAIL $name")
    echo "signoff: $name FAILED in $((SECONDS - started)) s"
    tail -15 "$out/$name.log"
  fi
}

# Build the partitions side by side, then their views and the top. Each level
# runs at a fixed thread count (lane 6, queue 4 unless set), since the router
# and the resizer repeat a result exactly only at the same count.
lane_threads=${LANE_THREADS:-6}
queue_threads=${QUEUE_THREADS:-4}
partitions() {
  make --no-print-directory gds-parser_lane THREADS=$lane_threads > "$out/layout-parser_lane.log" 2>&1 &
  local lane=$!
  make --no-print-directory gds-record_queue THREADS=$queue_threads > "$out/layout-record_queue.log" 2>&1 &
  local queue=$!
  local status=0
  wait $lane || { echo "parser_lane failed"; tail -15 "$out/layout-parser_lane.log"; status=1; }
  wait $queue || { echo "record_queue failed"; tail -15 "$out/layout-record_queue.log"; status=1; }
  return $status
}
step layout-partitions partitions
step views make --no-print-directory abstract-parser_lane abstract-record_queue THREADS=4
step layout-record_parser make --no-print-directory gds-record_parser THREADS=$threads

# Sign off the partitions, then the top, whose levels check reads their runs
for level in parser_lane record_queue record_parser; do
  step signoff-$level bash -c "signoff run signoff/$level.toml -j $threads --record | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"
done

# The project's own checks
step checks make --no-print-directory -k checks
step flat-timing make --no-print-directory flat-timing
step clock-skew make --no-print-directory clock-skew
step ir-split make --no-print-directory ir-split

echo "signoff: summary"
printf '  %s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
