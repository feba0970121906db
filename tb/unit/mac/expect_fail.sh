#!/bin/sh
# Runs a bench that must fail, and passes only if it fails in the named check.
# Usage: expect_fail.sh "check name" bench [arguments]
expected="$1"
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep -E '^(FAILED|[0-9]+ passed)'
if [ "$status" -eq 0 ]; then
  echo "the run passed, so the check did not see the planted fault"
  exit 1
fi
if ! printf '%s\n' "$output" | tail -1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
  echo "the run did not end with a failing summary line (exit status $status)"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -qxF "FAILED $expected"; then
  echo "the run failed, but not in: $expected"
  exit 1
fi
echo "caught by: $expected"
