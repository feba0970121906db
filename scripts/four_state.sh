#!/bin/bash
# Four-state reset run of wb_core in Icarus: four_state.sh [+plusargs for the bench]
set -u
cd "$(dirname "$0")/.."
out=build/release/four_state
mkdir -p $out
bench="tb/four_state/wb_four_state_usb.sv tb/four_state/wb_four_state_tb.sv"
run_us=40
stall_seconds=60
limit_seconds=900

fail() {
  echo "four_state: FAILED, $1"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not installed"

# compile
# Icarus notes every always_comb that reads a constant bit select of a vector,
# and makes the process wake on the whole vector. That changes no result, so
# those notes are counted and every other message fails the run.
sources=$(python3 scripts/files.py core-sim) || fail "scripts/files.py did not list the sources"
iverilog -g2012 -o $out/tb.vvp -s wb_four_state_tb $sources $bench > $out/compile.log 2>&1
status=$?
sensitivity=$(grep -c "constant selects in always_\* processes are not fully supported" $out/compile.log)
grep -v "constant selects in always_\* processes are not fully supported" $out/compile.log > $out/compile_other.log
if [ $status -ne 0 ] || [ -s $out/compile_other.log ]; then
  echo "Icarus could not take the RTL as written:"
  sort -u $out/compile_other.log | head -40
  fail "iverilog exit status $status"
fi
echo "compiled, $sensitivity notes on always_comb sensitivity to whole vectors"

# run, watching that simulated time moves on
vvp -N $out/tb.vvp +run_us=$run_us "$@" > $out/run.log 2>&1 &
simulator=$!
last_mark=""
still=0
elapsed=0
while kill -0 $simulator 2> /dev/null; do
  sleep 5
  elapsed=$((elapsed + 5))
  mark=$(grep "^at [0-9]* us$" $out/run.log | tail -n 1)
  if [ "$mark" = "$last_mark" ]; then still=$((still + 5)); else still=0; fi
  last_mark=$mark
  if [ $still -ge $stall_seconds ] || [ $elapsed -ge $limit_seconds ]; then
    kill $simulator 2> /dev/null
    wait $simulator 2> /dev/null
    stalled=1
    break
  fi
done
if [ "${stalled:-0}" = 1 ]; then
  echo "simulated time stopped at ${last_mark:-the start} (last progress mark) for $still s"

  # Find the statements that keep running in zero time: rebuild with line
  # numbers, stop the simulator in the loop and trace it for two seconds.
  iverilog -g2012 -pfileline=1 -o $out/trace.vvp -s wb_four_state_tb $sources $bench > /dev/null 2>&1
  rm -f $out/commands
  mkfifo $out/commands
  vvp $out/trace.vvp +run_us=$run_us "$@" < $out/commands > $out/trace.log 2>&1 &
  tracer=$!
  exec 3> $out/commands
  sleep $((still > 20 ? 20 : still))
  kill -INT $tracer
  sleep 1
  echo "trace on" >&3
  echo "cont" >&3
  sleep 2
  kill -INT $tracer
  sleep 1
  echo "finish" >&3
  exec 3>&-
  sleep 1
  kill $tracer 2> /dev/null
  wait $tracer 2> /dev/null
  echo "statements run most often while time stood still:"
  grep -o "[A-Za-z0-9_/.]*\.sv:[0-9]*" $out/trace.log | sort | uniq -c | sort -rn | head -12
  fail "the simulation did not advance (zero-time loop)"
fi
wait $simulator
status=$?

# results
grep -v "^at [0-9]* us$" $out/run.log | grep -v "^ERROR\|^       Time:" | tail -n 45
assertions=$(grep -c "^ERROR" $out/run.log)
if [ "$assertions" -gt 0 ]; then
  echo "RTL assertions that fired, first of each:"
  grep "^ERROR" $out/run.log | sed 's/^ERROR: //' | sort -u -t: -k1,2 | head -20
fi
summary=$(grep -v "^at [0-9]* us$" $out/run.log | grep -v "^ERROR\|^       Time:" | tail -n 1)
case $summary in
  *" passed, 0 failed") ;;
  *) fail "the bench reported '$summary' (exit status $status)" ;;
esac
[ $status -eq 0 ] || fail "vvp exit status $status"
[ "$assertions" -eq 0 ] || fail "$assertions RTL assertion messages after reset"
echo "four_state: passed, $summary"
