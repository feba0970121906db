#!/bin/sh
# Show that a check catches a planted fault. The run without the plant must
# pass the check, so that the failure comes from the plant and not from the
# design. The planted run must exit with status 1, end with a failing summary
# line and fail in the named check.
# Usage: expect_fail.sh "check name" plant command [arguments]
expected="$1"
plant="$2"
shift 2

plain=$("$@" 2>&1)
if printf '%s\n' "$plain" | grep -q "^FAILED $expected"; then
  printf '%s\n' "$plain" | grep "^FAILED" | head -5
  echo "the run without a plant already fails in: $expected"
  exit 1
fi
if ! printf '%s\n' "$plain" | grep -q "^ok     $expected"; then
  printf '%s\n' "$plain" | tail -3
  echo "the run without a plant never reports: $expected"
  exit 1
fi

output=$("$@" +plant="$plant" 2>&1)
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
