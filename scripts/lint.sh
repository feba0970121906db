#!/bin/sh
# Verilator lint of the chip core and of the FPGA top with the primitive models
set -eu
mkdir -p build/lint
verilator --lint-only -Wall -Wno-DECLFILENAME lint/waivers.vlt --top-module wb_core $(python3 scripts/files.py core-sim) 2>&1 | tee build/lint/core.log
if [ -f fpga/wb_top.sv ]; then
  verilator --lint-only -Wall -Wno-DECLFILENAME lint/waivers.vlt --top-module wb_top $(python3 scripts/files.py fpga-sim) 2>&1 | tee build/lint/top.log
else
  echo "lint: fpga/wb_top.sv is missing" >&2
  exit 1
fi
