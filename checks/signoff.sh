#!/usr/bin/env bash
# Full rebuild and sign-off
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-8}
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
# runs at a fixed thread count (lane 8, queue 4 unless set), since the router
# and the resizer repeat a result exactly only at the same count.
lane_threads=${LANE_THREADS:-8}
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

# Lay out the top in the background while the partitions are signed off and
# revision B's lane is built, which need none of the top
top_started=$SECONDS
echo "signoff: layout-record_parser in the background"
make --no-print-directory gds-record_parser THREADS=$threads > "$out/layout-record_parser.log" 2>&1 &
top_layout=$!

# Sign off one level: signoff_level NAME CONFIGURATION OUT
signoff_level() {
  step "signoff-$1" bash -c "signoff run $2 -j 4 --record --out $3 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"
}
signoff_level parser_lane signoff/parser_lane.toml "$build/signoff/parser_lane"
signoff_level record_queue signoff/record_queue.toml "$build/signoff/record_queue"

# Revision B: the ECO on the routed lane and its views. Its patch is above the
# specification's 300 cells, so the stage runs only with the over-limit
# setting, and the lane's sign-off shows the miss.
revision_b=$build/revision_b
over_limit=${REVISION_B_OVER_LIMIT:-1}
step revision-b-patch make --no-print-directory revision-b synth-revision-b synth-revision-b-taps revision-b-splice \
  REVISION_B_OVER_LIMIT=$over_limit THREADS=1
step eco-revision-b make --no-print-directory eco-revision-b REVISION_B_OVER_LIMIT=$over_limit THREADS=4
step views-revision-b make --no-print-directory $revision_b/parser_lane/parser_lane_ff.lib THREADS=4
signoff_level revision_b-parser_lane signoff/revision_b/parser_lane.toml "$build/signoff/revision_b/parser_lane"

# Wait for the top, then sign it off in both revisions
if wait $top_layout; then
  results+=("PASS layout-record_parser")
  echo "signoff: layout-record_parser passed in $((SECONDS - top_started)) s"
else
  results+=("FAIL layout-record_parser")
  echo "signoff: layout-record_parser FAILED in $((SECONDS - top_started)) s"
  tail -15 "$out/layout-record_parser.log"
fi
signoff_level record_parser signoff/record_parser.toml "$build/signoff/record_parser"
step revision-b-top make --no-print-directory revision-b-top
signoff_level revision_b-record_parser signoff/revision_b/record_parser.toml "$build/signoff/revision_b/record_parser"

# The project's own checks
step checks make --no-print-directory -k checks
step flat-timing make --no-print-directory flat-timing
step clock-skew make --no-print-directory clock-skew
step ir-split make --no-print-directory ir-split
revision_b_runs="LANE_SIGNOFF=$build/signoff/revision_b/parser_lane TOP_SIGNOFF=$build/signoff/revision_b/record_parser STA_DIR=$build/sta/revision_b"
step flat-timing-revision-b make --no-print-directory flat-timing $revision_b_runs
step clock-skew-revision-b make --no-print-directory clock-skew $revision_b_runs
step ir-split-revision-b make --no-print-directory ir-split $revision_b_runs

echo "signoff: summary"
printf '  %s\n' "${results[@]}"
failed=$(printf '%s\n' "${results[@]}" | grep -c '^FAIL')
echo "signoff: $((${#results[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
