#!/bin/sh
# A planted netlist or flat statistics must stop scripts/utilization.py with the named message.
# usage: expect_fail.sh CASE MESSAGE [--flat FILE]
set -u
case=$1
message=$2
shift 2
out=build/utilization_case
python3 tests/cases/utilization/netlist.py "$case" $out || exit 1
flat=$out/flat_stat.txt
[ $# -eq 2 ] && [ "$1" = "--flat" ] && flat=$2
python3 scripts/utilization.py --json $out/$case.json --flat "$flat" --out $out/$case.rst > $out/$case.log 2>&1
status=$?
cat $out/$case.log
if [ $status -eq 0 ]; then
  echo "expect_fail: $case was accepted"
  exit 1
fi
grep -qF "$message" $out/$case.log || { echo "expect_fail: no '$message'"; exit 1; }
echo "rejected: $message"
