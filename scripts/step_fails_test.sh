#!/bin/bash
# =============================================================================
# step_fails_test.sh
# The failing-case step of the given scripts counts a failure only where the
# log holds the planted fault's message
# =============================================================================
# Usage: step_fails_test.sh SCRIPT...
# Each script's step_fails function is run on three commands: one that fails
# with the expected message (must count as passed), one that fails with
# another message and one that passes (each must count as failed).

set -u
status=0
for script in "$@"; do
  function_text=$(sed -n '/^step_fails() {/,/^}/p' "$script")
  if [ -z "$function_text" ]; then
    echo "STEP FAILS TEST FAIL: $script defines no step_fails"
    exit 1
  fi
  results=$(
    log_dir=$(mktemp -d)
    trap 'rm -rf "$log_dir"' EXIT
    passed=0
    failed=0
    eval "$function_text"
    step_fails planted 'PLANTED FAULT' sh -c 'echo "PLANTED FAULT seen"; exit 1' > /dev/null
    echo "$passed $failed"
    step_fails other 'PLANTED FAULT' sh -c 'echo "another error"; exit 1' > /dev/null
    echo "$passed $failed"
    step_fails clean 'PLANTED FAULT' true > /dev/null
    echo "$passed $failed"
  )
  expected=$'1 0\n1 1\n1 2'
  if [ "$results" == "$expected" ]; then
    echo "$script: a failure on the planted fault counts as passed; another failure and a pass count as failed"
  else
    echo "$script: counts after each case were $(echo $results | tr '\n' ' '), expected 1 0, 1 1, 1 2"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "STEP FAILS TEST PASS"
else
  echo "STEP FAILS TEST FAIL"
fi
exit $status
