#!/bin/bash
# =============================================================================
# ci.sh
# Checks of every landing, with a pass and fail count
# =============================================================================

set -u
passed=0
failed=0
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "$log_dir/$name.log"
  fi
}

# A check that must fail on a bad input, and on its planted fault: the log
# must hold the given extended regular expression, so that a failure for
# another reason (a missing prerequisite, a crash) does not count
step_fails() {
  local name=$1
  local expect=$2
  shift 2
  if "$@" > "$log_dir/$name.log" 2>&1; then
    failed=$((failed + 1))
    echo "FAIL $name (passed on a bad input)"
  elif ! grep -qE -- "$expect" "$log_dir/$name.log"; then
    failed=$((failed + 1))
    echo "FAIL $name (failed, but its log lacks '$expect')"
    tail -15 "$log_dir/$name.log"
  else
    passed=$((passed + 1))
    echo "PASS $name (failed on a bad input, as it must)"
  fi
}

# Steps side by side: each runs in the background, and a collection waits
# for the steps that it names and counts them in the order given
declare -A job

step_background() {
  local name=$1
  shift
  rm -f "$log_dir/$name.status"
  (
    started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
      echo "PASS $name ($((SECONDS - started)) s)" > "$log_dir/$name.status"
    else
      echo "FAIL $name ($((SECONDS - started)) s)" > "$log_dir/$name.status"
    fi
  ) &
  job[$name]=$!
}

step_collect() {
  local name
  for name in "$@"; do
    [ -n "${job[$name]:-}" ] && wait "${job[$name]}"
    unset "job[$name]"
    local status
    status=$(cat "$log_dir/$name.status" 2>/dev/null || echo "FAIL $name (no status)")
    echo "$status"
    if [[ $status == PASS* ]]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -25 "$log_dir/$name.log"
    fi
  done
}

# The failing-case step itself: only a failure on the planted fault counts
step step-fails-test make step-fails-test
step_fails step-fails-test-bad 'STEP FAILS TEST FAIL' make step-fails-test-bad
step eco-src make eco-src

# Thread budget of 15: the tile's bench on seven workers beside the flow,
# whose tools run on eight threads, then the two tops' benches on eight and
# seven workers
step_background tile-bench signoff run signoff/eq_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_bench -j 7

# Tile flow through placement, with its own checks
step synth make synth
step tile-place make tile-place
step tile-checks make tile-checks
step tile-floorplan make floorplan-check
step_fails tile-floorplan-bad 'FLOORPLAN CHECK FAIL' make floorplan-check-bad

# The last netlist of the flow against the RTL
step tile-equiv make tile-equiv
step_fails tile-equiv-bad 'EQUIVALENCE FAIL: [a-z]+ exit 1 ' make tile-equiv-bad

# Constraints and taps of every level, the two tops side by side
step tile-early signoff run signoff/eq_tile.toml --early build/eq_tile/layout/6_legalize.def --out build/signoff/ci_tile_early -j 8
step tile-views make tile-views
step eco-synth make eco-synth
step_background top-early signoff run signoff/eq_top.toml --early build/eq_top/synth/eq_top.v --out build/signoff/ci_top_early -j 4
step_background top-eco-early signoff run signoff/eq_top_eco.toml --early build/eco/synth/eq_top.v --out build/signoff/ci_top_eco_early -j 4
step_collect top-early top-eco-early

# Function: bench, coverage and mutants of both tops, the ECO'd one once the
# tile's workers are free
step_background top-bench signoff run signoff/eq_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_bench -j 8
step_collect tile-bench
step_background top-eco-bench signoff run signoff/eq_top_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_eco_bench -j 7
step_collect top-bench top-eco-bench

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
