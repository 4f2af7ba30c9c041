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

passed=0
failed=0
failures=()

# step NAME COMMAND...: run one step, log it, count it
step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 6 "$log/$name.log"
}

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
step signoff signoff run signoff/bpm_tile.toml -j "$threads"
grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' "$log/signoff.log"

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
