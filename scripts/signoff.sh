#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : full build, own checks and the sign-off run
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-8}
final=build/flow/results/asap7/bpm_tile/base/6_final.odb
log=build/signoff_steps
mkdir -p "$log"

STEP_LOGS=$log
source scripts/steps.sh

# ---- layout and hand-off views
# Nothing below can run without them, so a failure here ends the run.
step build make gds THREADS="$threads"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
# ---- views, own checks and the sign-off run, side by side
# The own checks and the views take one thread each; the sign-off run
# gets the rest.
views_lane() {
  step views      make views THREADS=1
  step views_bad  make views-test
  step flat_timing     make flat-timing
  step flat_timing_bad make flat-timing-test
  step model_timing     make model-timing
  step model_timing_bad make model-timing-test
}
reports_lane() {
  step reports        make final-reports THREADS=1
  step net_rc         make net-rc THREADS=1
  step net_rc_bad     make net-rc-test
  step net_rc_bounds  make net-rc-bounds THREADS=1
  step floorplan      make check-floorplan FLOORPLAN_DATABASE="$final"
  step floorplan_bad  make check-floorplan-test
  step vt_share       make vt-share OWNCHECK_DATABASE="$final"
  step vt_share_bad   make vt-share-test
  step picture        make final-picture THREADS=1
  step clock_report   make clock-reports THREADS=1
  step slew_margin    make slew-margin
  step slew_margin_bad make slew-margin-test
}
simulation_lane() {
  step scan_shift     make scan-shift OWNCHECK_DATABASE="$final"
  step scan_shift_bad make scan-shift-test
  step xcheck         make xcheck
  step xcheck_bad     make xcheck-test
}
# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv.
signoff_lane() {
  step signoff signoff run signoff/bpm_tile.toml -j "$signoff_threads" ${SIGNOFF_ARGS:-}
  grep -E '^(PASS|FAIL|OPEN|N/A|ERROR|SIGNOFF)' "$log/signoff.log"
}
signoff_threads=$(( threads > 6 ? threads - 3 : 3 ))

lane views      views_lane
lane reports    reports_lane
lane simulation simulation_lane
lane signoff    signoff_lane
wait_lanes

# ---- stage margins, against this run's sign-off figures
step margins     make check-margins
step margins_bad make check-margins-test

summary
