#!/bin/sh
# Run a bench with a planted fault. Pass only if it exits with status 1,
# ends with a failing summary line and fails in the named check.
# Usage: expect_fail.sh "check name" command [arguments]
expected="$1"
shift
output=$("$@" 2>&1)
status=$?
printf '%s\n' "$output" | grep "^FAILED" | head -5
printf '%s\n' "$output" | tail -1
if [ "$status" -ne 1 ]; then
  echo "expected exit status 1, got $status"
  exit 1
fi
if ! printf '%s\n' "$output" | tail -1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$'; then
  echo "no failing summary line"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -q "^FAILED $expected"; then
  echo "the run failed, but not in: $expected"
  exit 1
fi
echo "caught: $expected"
