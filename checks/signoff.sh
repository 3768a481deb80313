#!/usr/bin/env bash
# Full rebuild and sign-off
set -uo pipefail

build=${BUILD:-build}
threads=${THREADS:-8}
out=$build/signoff-logs
mkdir -p "$out"
results=$out/results.txt
: > "$results"

# Run one step, log it, and keep its outcome
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "signoff: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name" >> "$results"
    echo "signoff: $name passed in $((SECONDS - started)) s"
  else
    echo "FAIL $name" >> "$results"
    echo "signoff: $name FAILED in $((SECONDS - started)) s"
    tail -15 "$out/$name.log"
  fi
}

# Build the partitions side by side. Each level runs at a fixed thread count
# (lane 8, queue 4 unless set), since the router and the resizer repeat a
# result exactly only at the same count.
lane_threads=${LANE_THREADS:-8}
queue_threads=${QUEUE_THREADS:-4}
build_partitions() {
  local target=$1
  make --no-print-directory $target-parser_lane THREADS=$lane_threads >> "$out/layout-parser_lane.log" 2>&1 &
  local lane=$!
  make --no-print-directory $target-record_queue THREADS=$queue_threads >> "$out/layout-record_queue.log" 2>&1 &
  local queue=$!
  local status=0
  wait $lane || { echo "parser_lane failed"; tail -15 "$out/layout-parser_lane.log"; status=1; }
  wait $queue || { echo "record_queue failed"; tail -15 "$out/layout-record_queue.log"; status=1; }
  return $status
}
: > "$out/layout-parser_lane.log"
: > "$out/layout-record_queue.log"
step route-partitions build_partitions route

# Start the top on the partitions' early views, written from their routed
# databases, while their ECO runs. It goes on from its ECO stage once the
# final views are there, which the main line marks in views.status, since
# two makes must never build the same partition stage at once.
rm -f "$out/views.status"
top_layout() {
  make --no-print-directory route-record_parser THREADS=$threads > "$out/layout-record_parser.log" 2>&1 || return 1
  while [ ! -f "$out/views.status" ]; do
    sleep 30
  done
  grep -q '^PASS' "$out/views.status" || return 1
  make --no-print-directory gds-record_parser THREADS=$threads >> "$out/layout-record_parser.log" 2>&1
}
top_started=$SECONDS
if grep -q '^PASS route-partitions$' "$results"; then
  echo "signoff: layout-record_parser in the background"
  top_layout &
else
  echo "signoff: layout-record_parser not started, since the partitions are not routed"
  false &
fi
top_layout=$!

# Revision B's RTL and its two lane syntheses read no layout, so they run
# beside the partitions' timing ECO, and only the splice waits for the final
# lane.
revision_b_synth() {
  step revision-b-synth make --no-print-directory revision-b synth-revision-b synth-revision-b-taps THREADS=1
}
revision_b_synth &
revision_b_synth=$!
step layout-partitions build_partitions gds
step views make --no-print-directory abstract-parser_lane abstract-record_queue THREADS=4
grep '^[A-Z]* \(layout-partitions\|views\)$' "$results" | sort | head -1 > "$out/views.status"

# Sign off one level: signoff_level NAME CONFIGURATION OUT [JOBS]
signoff_level() {
  step "signoff-$1" bash -c "signoff run $2 -j ${4:-4} --record --out $3 | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF PASS'"
}

# Revision B: the ECO on the routed lane and its views, beside the
# partitions' sign-off. Its patch is above the specification's 300 cells, so
# the stage runs only with the over-limit setting, and the lane's sign-off
# shows the miss. The stage is the longest step left once the partitions
# are laid out, so it runs at 8 threads (REVISION_B_THREADS), a count held
# fixed since its router repeats a result only at the same count.
revision_b=$build/revision_b
over_limit=${REVISION_B_OVER_LIMIT:-1}
revision_b_threads=${REVISION_B_THREADS:-8}
revision_b_lane() {
  step revision-b-splice make --no-print-directory revision-b-splice REVISION_B_OVER_LIMIT=$over_limit THREADS=1
  step eco-revision-b make --no-print-directory eco-revision-b REVISION_B_OVER_LIMIT=$over_limit \
    THREADS=$revision_b_threads
  step views-revision-b make --no-print-directory $revision_b/parser_lane/parser_lane_ff.lib THREADS=4
  signoff_level revision_b-parser_lane signoff/revision_b/parser_lane.toml "$build/signoff/revision_b/parser_lane" 3
}
wait $revision_b_synth
revision_b_lane &
revision_b_started=$!
signoff_level parser_lane signoff/parser_lane.toml "$build/signoff/parser_lane" 3
signoff_level record_queue signoff/record_queue.toml "$build/signoff/record_queue" 3

# Wait for the top
if wait $top_layout; then
  echo "PASS layout-record_parser" >> "$results"
  echo "signoff: layout-record_parser passed in $((SECONDS - top_started)) s"
else
  echo "FAIL layout-record_parser" >> "$results"
  echo "signoff: layout-record_parser FAILED in $((SECONDS - top_started)) s"
  tail -15 "$out/layout-record_parser.log"
fi

# Sign off the top in both revisions side by side, each followed by its
# checks over the hierarchy, while the checks of the databases run. The base
# top does not wait for revision B's lane.
base_top() {
  signoff_level record_parser signoff/record_parser.toml "$build/signoff/record_parser"
  step flat-timing make --no-print-directory flat-timing
  step clock-skew make --no-print-directory clock-skew
  step ir-split make --no-print-directory ir-split
}
revision_b_top() {
  local runs="LANE_SIGNOFF=$build/signoff/revision_b/parser_lane TOP_SIGNOFF=$build/signoff/revision_b/record_parser STA_DIR=$build/sta/revision_b"
  step revision-b-top make --no-print-directory revision-b-top
  step frozen-copy-revision-b make --no-print-directory check-revision-b-frozen
  signoff_level revision_b-record_parser signoff/revision_b/record_parser.toml "$build/signoff/revision_b/record_parser"
  step flat-timing-revision-b make --no-print-directory flat-timing $runs
  step clock-skew-revision-b make --no-print-directory clock-skew $runs
  step ir-split-revision-b make --no-print-directory ir-split $runs
}
base_top &
base=$!
step checks make --no-print-directory -k checks THREADS=4
wait $revision_b_started
revision_b_top &
revision=$!
wait $base
wait $revision

echo "signoff: summary"
sed 's/^/  /' "$results"
failed=$(grep -c '^FAIL' "$results")
echo "signoff: $(($(wc -l < "$results") - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
