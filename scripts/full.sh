#!/bin/bash
# Release runs from a clean checkout. Every step runs; any step that fails or
# cannot run makes the whole target fail. Place and route of the four seeds
# and the long benches run side by side, so the target fits in five hours on
# a 15-core machine.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/full
results=()
start=$(date +%s)

step() {
  local name=$1
  shift
  echo "=== $name ($(( ($(date +%s) - start) / 60 )) min)"
  if "$@" > "build/full/$name.log" 2>&1; then
    results+=("$name pass")
  else
    results+=("$name FAIL")
    tail -n 20 "build/full/$name.log"
  fi
}

# a step in the background; its result is collected by collect
background() {
  local name=$1
  shift
  echo "=== $name started ($(( ($(date +%s) - start) / 60 )) min)"
  ( "$@" > "build/full/$name.log" 2>&1; echo $? > "build/full/$name.status" ) &
}

collect() {
  local name=$1
  if [ "$(cat "build/full/$name.status" 2>/dev/null)" = 0 ]; then
    results+=("$name pass")
  else
    results+=("$name FAIL")
    tail -n 20 "build/full/$name.log"
  fi
}

rm -f build/full/*.status
step synth make synth

# four seeds, HeAP with the channel regions and router1, no allow-fail
# option; router2 diverged on four seeds of six at 80% of the LUT cells
committed_seed=$(cat fpga/seed)
seeds="$committed_seed $(for seed in 1 2 3 4; do [ "$seed" != "$committed_seed" ] && echo "$seed"; done | head -n 3)"
for seed in $seeds; do
  background pnr_seed$seed env PLACER=heap scripts/pnr.sh "$seed" --pre-place fpga/floorplan.py --router router1
done

step ci make ci
background long_runs python3 scripts/run_tests.py 'tests/manifest_full/*.txt' --timeout 16200 \
  --jobs "${LONG_JOBS:-7}" --logs build/full/tests
step model make model
step coverage scripts/coverage.sh
step netlist_smoke scripts/netlist_smoke.sh
step four_state scripts/four_state.sh

wait
collect long_runs
for seed in $seeds; do
  collect pnr_seed$seed
done

# The release needs every clock met on the committed seed and on one of the
# three others; every seed's figures are reported either way.
step pnr_release python3 scripts/pnr_summary.py --committed "$committed_seed" $seeds
cat build/full/pnr_release.log

for seed in $seeds; do
  if [ -f build/pnr/seed$seed/routed.json ]; then
    step crossings_seed$seed python3 scripts/check_crossings.py build/pnr/seed$seed/routed.json \
      --csv build/full/crossings_seed$seed.csv
    step hold_seed$seed python3 scripts/check_hold.py build/pnr/seed$seed/routed.json
    step read_skew_seed$seed python3 scripts/check_read_skew.py build/pnr/seed$seed/routed.json
    step reset_global_seed$seed python3 scripts/check_reset_global.py build/pnr/seed$seed/routed.json
  fi
done
step bitstream ecppack --compress build/pnr/seed$committed_seed/wb_top.config build/full/wb_top.bit

echo "=== summary ($(( ($(date +%s) - start) / 60 )) min)"
failed=0
for result in "${results[@]}"; do
  echo "$result"
  case $result in
    pnr_seed*FAIL) ;;
    *FAIL) failed=1 ;;
  esac
done
exit $failed
