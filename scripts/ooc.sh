#!/bin/sh
# Out-of-context synthesis, placement and routing of one unit on the LFE5U-85F
#
# usage: scripts/ooc.sh TOP FREQ_MHZ [SEED] [extra source files...]
# Results go to build/ooc/TOP-FREQ-sSEED unless OOC_BUILD names another folder.
# OOC_PARAMS may hold read_slang parameter overrides, such as -G ACTIVE_CLASSES=2.
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 TOP FREQ_MHZ [SEED] [extra source files...]" >&2
  exit 2
fi
top=$1
freq=$2
seed=${3:-1}
shift 2
[ $# -gt 0 ] && shift

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

unit=$(find rtl -name "$top.sv" | head -n 1)
if [ -z "$unit" ]; then
  echo "ooc: no rtl source for $top" >&2
  exit 1
fi

out=${OOC_BUILD:-build/ooc/$top-$freq-s$seed}
mkdir -p "$out"

# synthesis
start=$(date +%s)
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS ${OOC_PARAMS:-} --top $top rtl/core/wb_pkg.sv rtl/lib/*.sv $* $unit
  synth_ecp5 -top $top -json $out/$top.json
  tee -o $out/stat.txt stat
"

# placement and routing
# nextpnr stops with an error when a clock misses --freq. The report is still
# read in that case, and the Fmax check below repeats the test, so a missing
# or partial report also fails.
rm -f "$out/report.json"
status=0
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --seed "$seed" --placer static \
  --report "$out/report.json" --log "$out/nextpnr.log" -q || status=$?
end=$(date +%s)
if [ ! -s "$out/report.json" ]; then
  echo "ooc: nextpnr wrote no report (exit $status)" >&2
  exit 1
fi

# summary
echo "$top at $freq MHz, seed $seed, $((end - start)) s"
jq -r '.fmax | to_entries[] | "  \(.key): \(.value.achieved | . * 100 | floor / 100) MHz (target \(.value.constraint))"' \
  "$out/report.json"
for cell in LUT4 CCU2C TRELLIS_FF DP16KD; do
  printf '  %-10s %s\n' "$cell" "$(awk -v c="$cell" '$NF == c { n = $1 } END { print n + 0 }' "$out/stat.txt")"
done
jq -r '.utilization | to_entries[] | select(.key == "TRELLIS_COMB" or .key == "TRELLIS_FF" or .key == "DP16KD")
       | "  placed \(.key) \(.value.used) of \(.value.available)"' "$out/report.json"

clocks=$(jq '.fmax | length' "$out/report.json")
slow=$(jq --argjson f "$freq" '[.fmax[] | select(.achieved < $f)] | length' "$out/report.json")
if [ "$clocks" -eq 0 ] || [ "$slow" -ne 0 ]; then
  echo "ooc: $top misses $freq MHz" >&2
  exit 1
fi
if [ "$status" -ne 0 ]; then
  echo "ooc: nextpnr failed (exit $status)" >&2
  exit 1
fi
