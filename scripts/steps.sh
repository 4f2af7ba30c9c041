# ==============================================================================
# steps.sh : counted steps for the CI and sign-off scripts
# ==============================================================================
# Sourced with STEP_LOGS set to the folder of the step logs.

passed=0
failed=0
failures=()

# step NAME COMMAND...: run one step, log it, count it
step() {
  local name=$1
  shift
  echo "==== $name"
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name"
  fi
  tail -n 6 "$STEP_LOGS/$name.log"
}

# summary: the counts, and the exit status of the script
summary() {
  echo
  [ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
