#!/usr/bin/env bash
# Runs each named make target in turn, keeps going after a failure, and ends with the
# count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

for step in "$@"; do
  echo "=== step $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== step $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "=== step $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
