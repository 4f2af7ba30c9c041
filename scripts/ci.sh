#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps and their summary
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/check

passed=0
failed=0
failures=()

# step NAME COMMAND...: run one step, log it, count it
step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@" > "build/check/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 5 "build/check/$name.log"
}

# ---- function sign-off, beside the flow
signoff run signoff/bpm_tile.toml --only lock,design,bench,coverage,mutants \
  --out build/check/function -j 4 > build/check/function.log 2>&1 &
function_job=$!

# ---- flow through placement
step flow          make ci-flow
step floorplan_bad make check-floorplan-test
step early         make early

# ---- own checks
step xcheck        make xcheck
step xcheck_bad    make xcheck-test
step vt_share      make vt-share
step vt_share_bad  make vt-share-test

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

echo
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
