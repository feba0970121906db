#!/bin/sh
# Synthesize the reset crossing test design: reset_crossing_synth.sh NAME FAULT
set -eu
name=$1
fault=$2
out=build/release/cases/reset_$name
mkdir -p $out
rm -f $out/case.json
TMPDIR=/tmp yosys -q -l $out/yosys.log -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang -D SYNTHESIS --top wb_reset_crossing_case -G FAULT=$fault fpga/lib/ecp5_cells.sv fpga/lib/wb_sync2.sv \
    fpga/lib/wb_reset_sync.sv tests/cases/reset_crossing_case.sv
  synth_ecp5 -top wb_reset_crossing_case -json $out/case.json
"
