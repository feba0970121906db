#!/bin/bash
# Smoke test of the synthesized chip core: netlist_smoke.sh [+plusargs for the bench]
set -u
cd "$(dirname "$0")/.."
out=build/release/netlist
mkdir -p $out
# The Yosys ECP5 cell models are read in place. cells_sim.v itself cannot be
# used, because it declares DP16KD as a black box, so the files it includes
# are named instead and the bench brings DP16KD and MULT18X18D models.
library=$(yosys-config --datdir 2> /dev/null)/ecp5
cells="$library/common_sim.vh $library/ccu2c_sim.vh"
run_us=15
limit_seconds=3600

fail() {
  echo "netlist_smoke: FAILED, $1"
  exit 1
}

command -v yosys > /dev/null && command -v verilator > /dev/null || fail "yosys or verilator is not installed"
for file in $cells; do
  [ -f $file ] || fail "no ECP5 simulation model $file"
done

# synthesis of wb_core alone, as in the whole-design flow, unless NETLIST
# names one already written
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  netlist=$out/wb_core_netlist.v
  sources=$(python3 scripts/files.py fpga-synth | sed 's# fpga/wb_top.sv##') || fail "scripts/files.py did not list the sources"
  TMPDIR=/tmp yosys -l $out/yosys.log -q -p "
    read_verilog -lib +/ecp5/cells_bb.v
    read_slang -D SYNTHESIS --top wb_core $sources
    synth_ecp5 -top wb_core
    tee -o $out/stat.txt stat
    write_verilog -noattr $netlist
  " > $out/synth.out 2>&1 || { tail -20 $out/synth.out; fail "synthesis of wb_core failed"; }
  grep -E "^ +[0-9]+ +(TRELLIS_FF|LUT4|DP16KD|PDPW16KD|TRELLIS_DPR16X4|MULT18X18D)$" $out/stat.txt
fi
[ -s "$netlist" ] || fail "no netlist at $netlist"

# The four-state bench on the netlist, in Verilator. Icarus needs more than
# ten minutes to elaborate this netlist, so the run is two-state: the unknown
# value checks cannot fail here, and the read of the ID register through the
# USB pins, the clocks and the device rules are what the netlist is judged on.
verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module wb_four_state_tb -I$library -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Mdir $out/obj \
  rtl/core/wb_pkg.sv "$netlist" $cells tb/four_state/wb_ecp5_netlist_models.sv tb/four_state/wb_four_state_usb.sv \
  tb/four_state/wb_four_state_tb.sv > $out/compile.log 2>&1 \
  || { grep -m 20 "%Error" $out/compile.log; tail -5 $out/compile.log; fail "the netlist does not build in Verilator"; }

timeout $limit_seconds $out/obj/Vwb_four_state_tb +run_us=$run_us "$@" > $out/run.log 2>&1
status=$?
grep -v "^at [0-9]* us$" $out/run.log | grep -v "^- " | tail -n 40
[ $status -ne 124 ] || fail "the run took more than $limit_seconds s"
summary=$(grep -v "^at [0-9]* us$" $out/run.log | grep -v "^- " | tail -n 1)
case $summary in
  *" passed, 0 failed") ;;
  *) fail "the bench reported '$summary' (exit status $status)" ;;
esac
[ $status -eq 0 ] || fail "exit status $status"
echo "netlist_smoke: passed, $summary"
