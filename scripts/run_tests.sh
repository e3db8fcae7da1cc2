#!/usr/bin/env bash
# Project test suite

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/impl}
OUT=${TEST_OUT:-build/test}
mkdir -p "$OUT"
rm -f "$OUT"/*.result

# Share out the machine's 15 cores between the lanes below, which run side by side. The top's mutants take
# longest, so its sign-off subsets get the most. The flow lane's tools run 4 threads each (tools/tools.mk).
TOP_JOBS=${TOP_JOBS:-9}
TILE_JOBS=${TILE_JOBS:-2}

# Stop every lane with the run
trap 'trap - INT TERM; kill 0' INT TERM

# Run one named step and keep its result for the summary
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  echo "test $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo passed > "$OUT/$name.result"
    echo "test $name: passed in $((SECONDS - start)) s"
  else
    echo failed > "$OUT/$name.result"
    # Print the failure in one write, so that lines of other lanes cannot cut into it
    printf '%s\n%s\n' "test $name: FAILED in $((SECONDS - start)) s, last lines of $log:" \
      "$(tail -15 "$log" | sed 's/^/    /')"
    return 1
  fi
}

# Count a step that could not run as failed
not_run() {
  echo "not run" > "$OUT/$1.result"
  echo "test $1: FAILED, not run because $2"
}

# Sign-off function checks and coverage of a level, and its mutants once its bench passes
signoff_lane() {
  local level=$1
  local jobs=$2
  if step function_$level signoff run signoff/$level.toml --only lock,design,bench,coverage -j "$jobs" \
    --out "$OUT/signoff-$level"; then
    step mutants_$level signoff run signoff/$level.toml --only mutants -j "$jobs" --out "$OUT/mutants-$level"
  else
    not_run mutants_$level "the bench of $level fails"
  fi
}

# Reference model and both benches with the RTL's assertions, then the tile's sign-off subsets, then the lock,
# design and bench checks of both 1.1 GHz grade configurations
tile_lane() {
  step model python3 model/selftest.py
  step bench_assert make bench-assert BENCH_ASSERT_OUT="$OUT/bench-assert"
  signoff_lane fpi_tile "$TILE_JOBS"
  step function_fpi_tile_1100 signoff run signoff/fpi_tile_1100.toml --only lock,design,bench -j "$TILE_JOBS" \
    --out "$OUT/signoff-fpi_tile_1100"
  step function_fpi_top_1100 signoff run signoff/fpi_top_1100.toml --only lock,design,bench -j "$TILE_JOBS" \
    --out "$OUT/signoff-fpi_top_1100"
}

# Tile flow through placement and its checks, then the top's synthesis on the tile's routed views
flow_lane() {
  step flow_fpi_tile make place LEVEL=fpi_tile BUILD="$BUILD"
  step floorplan_fpi_tile make check-floorplan LEVEL=fpi_tile BUILD="$BUILD"
  step equivalence_fpi_tile make equivalence LEVEL=fpi_tile BUILD="$BUILD"
  step early_fpi_tile make early LEVEL=fpi_tile BUILD="$BUILD"
  step scan_shift_fpi_tile make scan-shift LEVEL=fpi_tile BUILD="$BUILD"
  step reset_x_fpi_tile make reset-x LEVEL=fpi_tile BUILD="$BUILD"
  step views_fpi_tile make views LEVEL=fpi_tile BUILD="$BUILD"
  step synth_fpi_top make synth LEVEL=fpi_top BUILD="$BUILD"
  step early_fpi_top make early-synth LEVEL=fpi_top BUILD="$BUILD"
  step reset_x_fpi_top make reset-x LEVEL=fpi_top BUILD="$BUILD"
}

# Write ECO 1's benches, which both levels' benches include, then run the three lanes side by side
step eco_tree make eco-tree
signoff_lane fpi_top "$TOP_JOBS" &
tile_lane &
flow_lane &
wait

# Count every step, and a step that left no result as failed
steps=(model function_fpi_tile mutants_fpi_tile function_fpi_top mutants_fpi_top bench_assert
       eco_tree function_fpi_tile_1100 function_fpi_top_1100
       flow_fpi_tile floorplan_fpi_tile equivalence_fpi_tile early_fpi_tile scan_shift_fpi_tile reset_x_fpi_tile
       views_fpi_tile synth_fpi_top early_fpi_top reset_x_fpi_top)
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ ! -f "$OUT/$name.result" ]; then
    echo "test $name: FAILED, its lane ended before it"
  fi
  if [ "$(cat "$OUT/$name.result" 2> /dev/null)" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done

echo "all steps took $SECONDS s"
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
