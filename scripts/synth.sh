#!/bin/sh
# Whole-design synthesis for the LFE5U-85F
set -eu
out=build/synth
mkdir -p $out
TMPDIR=/tmp yosys -l $out/yosys.log -q -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang -D SYNTHESIS --top wb_top $(python3 scripts/files.py fpga-synth)
  synth_ecp5 -top wb_top -json $out/wb_top.json
  tee -o $out/stat.txt stat
"
grep -A40 "=== design hierarchy ===" $out/stat.txt | tail -n +1 > /dev/null || true
tail -n 40 $out/stat.txt
