#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps and their summary
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/check

STEP_LOGS=build/check
source scripts/steps.sh

# ---- function sign-off, beside the flow
signoff run signoff/bpm_tile.toml --only lock,design,bench,coverage,mutants \
  --out build/check/function -j 4 > build/check/function.log 2>&1 &
function_job=$!

# ---- flow through placement
step flow          make ci-flow
step floorplan_bad make check-floorplan-test
step early         make early

# ---- own checks
step platform      make check-platform
step platform_bad  make check-platform-test
step xcheck        make xcheck
step xcheck_bad    make xcheck-test
step vt_share      make vt-share
step vt_share_bad  make vt-share-test
step eco_check_bad make eco-check-test

# ---- function result
echo "==== function"
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "PASS function"
else
  failed=$((failed + 1))
  failures+=("function")
  echo "FAIL function"
fi
tail -n 8 build/check/function.log

summary
