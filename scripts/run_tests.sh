#!/usr/bin/env bash
# Project test suite

set -u
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
BUILD=${BUILD:-build/impl}
OUT=${TEST_OUT:-build/test}
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  echo "test $name: $*"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "test $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "test $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
    return 1
  fi
}

# Count a step that could not run as failed
not_run() {
  failed=$((failed + 1))
  failures+=("$1")
  echo "test $1: FAILED, not run because $2"
}

# Reference model
step model python3 model/selftest.py

# Sign-off function checks and coverage of both levels, and mutants once a level's bench passes
for level in fpi_tile fpi_top; do
  if step function_$level signoff run signoff/$level.toml --only lock,design,bench,coverage -j "$JOBS" \
    --out "$OUT/signoff-$level"; then
    step mutants_$level signoff run signoff/$level.toml --only mutants -j "$JOBS" --out "$OUT/mutants-$level"
  else
    not_run mutants_$level "the bench of $level fails"
  fi
done

# Both benches in the simulator with the RTL's assertions checked
step bench_assert make bench-assert BENCH_ASSERT_OUT="$OUT/bench-assert"

# Tile flow through placement, its floorplan targets and constraints
step flow_fpi_tile make place LEVEL=fpi_tile BUILD="$BUILD"
step floorplan_fpi_tile make check-floorplan LEVEL=fpi_tile BUILD="$BUILD"
step equivalence_fpi_tile make equivalence LEVEL=fpi_tile BUILD="$BUILD"
step early_fpi_tile make early LEVEL=fpi_tile BUILD="$BUILD"

# Scan chains of the placed tile, and its reset from an unknown state
step scan_shift_fpi_tile make scan-shift LEVEL=fpi_tile BUILD="$BUILD"
step reset_x_fpi_tile make reset-x LEVEL=fpi_tile BUILD="$BUILD"

# Top synthesis on the tile's placed views, its constraints and its reset
step views_fpi_tile make views LEVEL=fpi_tile BUILD="$BUILD"
step synth_fpi_top make synth LEVEL=fpi_top BUILD="$BUILD"
step early_fpi_top make early-synth LEVEL=fpi_top BUILD="$BUILD"
step reset_x_fpi_top make reset-x LEVEL=fpi_top BUILD="$BUILD"

echo "all steps took $SECONDS s"
echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
