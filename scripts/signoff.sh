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
step views      make views THREADS="$threads"
step views_bad  make views-test

# ---- own checks on the final layout
step reports        make final-reports THREADS="$threads"
step floorplan      make check-floorplan FLOORPLAN_DATABASE="$final"
step floorplan_bad  make check-floorplan-test
step scan_shift     make scan-shift OWNCHECK_DATABASE="$final"
step scan_shift_bad make scan-shift-test
step xcheck         make xcheck
step xcheck_bad     make xcheck-test
step vt_share       make vt-share OWNCHECK_DATABASE="$final"
step vt_share_bad   make vt-share-test

# ---- sign-off, all groups and both modes
# SIGNOFF_ARGS may add --record, which renews runs/signoff.csv.
step signoff signoff run signoff/bpm_tile.toml -j "$threads" ${SIGNOFF_ARGS:-}
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log/signoff.log"

summary
