#!/bin/sh
# Pack the synthesized design into the device with the real pin constraints
set -eu
out=build/pack
mkdir -p $out
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json build/synth/wb_top.json \
  --lpf fpga/wb_top.lpf --pack-only --log $out/nextpnr.log --report $out/report.json
grep -A30 "Device utilisation" $out/nextpnr.log
