#!/bin/bash
# Verilator lint of the chip core and of the FPGA top with the primitive models,
# and the FPGA top elaborated by slang, which is stricter about declaration order
set -euo pipefail
mkdir -p build/lint
verilator --lint-only -Wall -Wno-DECLFILENAME lint/waivers.vlt --top-module wb_core \
  $(python3 scripts/files.py core-sim) 2>&1 | tee build/lint/core.log
verilator --lint-only -Wall -Wno-DECLFILENAME lint/waivers.vlt --top-module wb_top \
  $(python3 scripts/files.py fpga-sim) 2>&1 | tee build/lint/top.log
TMPDIR=${TMPDIR:-/tmp} yosys -q -l build/lint/slang.log -p "read_slang --top wb_top $(python3 scripts/files.py fpga-synth)"
echo "lint: wb_core and wb_top clean"
