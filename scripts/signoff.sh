#!/bin/bash
# =============================================================================
# signoff.sh
# Both levels from a clean checkout to GDS, then sign-off
# =============================================================================

set -u
passed=0
failed=0
log_dir=build/signoff_logs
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
    tail -15 "$log_dir/$name.log"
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

# Layout of both levels, the tile's views between them, then the ECO on the
# frozen top's routed database: its start record, the proof of its netlist
# and its stages
step layout make tile-final tile-views top-final
step eco-start make eco-start
step_fails eco-start-bad 'RELEASE MATCH FAIL' make eco-start-bad
step eco-layout make eco-final
step_fails eco-equiv-bad 'EQUIVALENCE FAIL: [a-z]+ exit 1 ' make eco-equiv-bad
step_fails held-nets-bad 'in one DEF only: [1-9]' make held-nets-bad
step eco-clock-check make eco-clock-check
step_fails eco-clock-spacing-bad 'below: M4 [0-9.]+ um .* against planted_wire' make eco-clock-spacing-bad
step_fails eco-clock-nets-bad 'fault: .* is a rerouted branch net' make eco-clock-nets-bad
step scan-en-hold make scan-en-hold
step_fails scan-en-hold-bad 'SCAN EN HOLD FAIL: [0-9]+ of [0-9]+ reg_clk scan-enable pins not timed' make scan-en-hold-bad

# The sign-off command, the tile first; SIGNOFF_FLAGS=--release applies the
# release bars
step eq_tile signoff run signoff/eq_tile.toml ${SIGNOFF_FLAGS:-} --out build/signoff/eq_tile -j 8
step eq_top signoff run signoff/eq_top.toml ${SIGNOFF_FLAGS:-} --out build/signoff/eq_top -j 6
step eq_top_eco signoff run signoff/eq_top_eco.toml ${SIGNOFF_FLAGS:-} --out build/signoff/eq_top_eco -j 6

# The monitor's unit testbench
step monitor-bench make monitor-bench
step_fails monitor-bench-bad 'BENCH FAIL' make monitor-bench-bad
step_fails eco-bench-e1-bad 'BENCH FAIL .*reg_rdata' make eco-bench-e1-bad
step_fails eco-bench-e3-bad 'BENCH FAIL .*reg_rdata' make eco-bench-e3-bad
step_fails eco-bench-bridge-bad 'BENCH FAIL .*one-cycle reset (returned|was made before)' make eco-bench-bridge-bad

# The project's own checks of what the command does not measure, on the
# released top, the ECO'd one
step floorplan make floorplan-check
step vt-mix make vt-mix-final
step vt-mix-placed make vt-mix
step_fails vt-mix-placed-bad 'VT MIX FAIL' make vt-mix-bad
step toggle-rate make toggle-rate
step gate-toggle-rate make gate-toggle-rate
step reset-check make reset-check
step reset-check-frozen make reset-check-frozen
step_fails reset-check-bad 'BENCH FAIL reset_check' make reset-check-bad
step tile-testbench make tile-bench
step_fails tile-testbench-bad 'BENCH FAIL reset_mid_traffic' make tile-bench-bad
step scan-flush-tile make scan-flush-tile
step scan-flush-top make scan-flush-top
step_fails scan-flush-tile-bad 'SCAN FLUSH FAIL' make scan-flush-tile-bad
step_fails toggle-rate-bad 'TOGGLE RATE FAIL' make toggle-rate-bad
step_fails gate-toggle-rate-bad 'GATE TOGGLE FAIL' make gate-toggle-rate-bad
step_fails gate-toggle-activity-bad 'GATE TOGGLE FAIL: [0-9.]+% under 40%' make gate-toggle-activity-bad
step flat-timing make flat-timing
step eco-paths make eco-paths
step start-hold make start-hold
step_fails flat-timing-bad 'FLAT TIMING FAIL' make flat-timing-bad
step ir-total make ir-total
step_fails ir-total-bad 'IR TOTAL FAIL' make ir-total-bad
step cell-total make cell-total
step_fails cell-total-bad 'CELL TOTAL FAIL' make cell-total-bad
step tile-maps make tile-maps
step ir-maps make ir-maps
step_fails ir-maps-bad 'IR MAPS FAIL' make ir-maps-bad

# Hand-off package, and its constraints timed alone against the sign-off
step handoff-sdc-check make handoff-sdc-check
step_fails handoff-sdc-check-bad 'HANDOFF SDC FAIL: .*from the sign-off' make handoff-sdc-check-bad
step_fails handoff-sdc-check-tt-bad 'HANDOFF SDC FAIL: .* TT .*no sign-off figure' make handoff-sdc-check-tt-bad

# The top's abstract and timing views as chip integration reads them
step top-abstract-check make top-abstract-check
step_fails top-abstract-check-bad 'failed with [0-9]+ faults' make top-abstract-check-bad
step abstract-route make abstract-route
step_fails abstract-route-bad 'closed_cut_out: failed on pin dec_valid' make abstract-route-bad
step top-views-check make top-views-check
step_fails top-views-check-bad 'VIEWS FAIL eq_top' make top-views-check-bad
step tile-views-compare make tile-views-compare
step_fails tile-views-compare-bad 'VIEWS COMPARE FAIL' make tile-views-compare-bad

# The flow's extraction against the sign-off's, and estimates against routing
step extraction-correlation make extraction-correlation
step_fails extraction-correlation-bad 'SLACK FAIL' make extraction-correlation-bad
step stage-correlation make stage-correlation
step_fails stage-correlation-bad 'STAGE CORRELATION ERROR .*unparsed line' make stage-correlation-bad
step wire-rc make wire-rc

step handoff make handoff
step_fails handoff-verdict-bad 'VERDICT FAIL .*not in the pending list' make handoff-verdict-bad
step tile-unchanged make tile-unchanged
step package-read make package-read
step_fails package-read-bad 'FAIL MANIFEST: .*1 changed' make package-read-bad

# Record of the sign-off DRC's unjudged markers
step drc-markers make drc-markers
step drc-markers-empty make drc-markers-empty
step_fails drc-markers-bad 'DRC MARKERS FAIL: violations.txt holds' make drc-markers-bad
step_fails drc-markers-grid-bad 'DRC MARKERS FAIL: window reports: a grid' make drc-markers-grid-bad
step_fails drc-markers-missing-bad 'DRC MARKERS FAIL: .*window reports missing' make drc-markers-missing-bad
step_fails drc-markers-cut-bad 'DRC MARKERS FAIL: .*unclosed token' make drc-markers-cut-bad
step_fails drc-markers-text-bad 'DRC MARKERS FAIL: .*syntax error' make drc-markers-text-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
