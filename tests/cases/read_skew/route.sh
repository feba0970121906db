#!/bin/sh
# Synthesize and route the read-capture skew test design: route.sh NAME FAULT [PRE_PLACE...]
set -eu
name=$1
fault=$2
shift 2
case=tests/cases/read_skew
out=build/release/cases/$name
mkdir -p $out
sources="fpga/lib/ecp5_cells.sv rtl/core/wb_hr_capture.sv $case/design.sv"
if [ -f $out/routed.sdf ] && [ -z "$(find $sources $case/route.sh "$@" fpga/wb_top.lpf -newer $out/routed.sdf)" ]; then
  exit 0
fi
rm -f $out/routed.json $out/routed.sdf $out/nextpnr.log

# channel 0 and the reference as placed in the design
grep -E '"(ref_clk|hr_clk|hr_clk90|hr_dq\[[0-7]\]|hr_rwds\[0\])"' fpga/wb_top.lpf > $out/case.lpf
cat >> $out/case.lpf <<END
LOCATE COMP "result" SITE "A3";
IOBUF PORT "result" IO_TYPE=LVCMOS33;
END

TMPDIR=/tmp yosys -q -l $out/yosys.log -p "
  read_verilog -lib +/ecp5/cells_bb.v
  read_slang -D SYNTHESIS --top wb_read_skew_case -G FAULT=$fault $sources
  synth_ecp5 -top wb_read_skew_case -json $out/case.json
"
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json $out/case.json --lpf $out/case.lpf \
  $(for script in "$@"; do echo --pre-place $script; done) --placer static --seed 1 \
  --write $out/routed.json --sdf $out/routed.sdf --log $out/nextpnr.log -q
