# Rebalancer unit bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/pool_tb/rebalancer
HERE   := $(ROOT)/tb/unit/rebalancer
REBALANCER ?= $(sort $(wildcard $(ROOT)/rtl/core/wb_rebalancer*.sv))
RTL    := $(ROOT)/rtl/core/wb_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
          $(ROOT)/rtl/core/wb_secded_enc.sv $(ROOT)/rtl/core/wb_secded_dec.sv $(REBALANCER)
BENCH  := $(HERE)/wb_rebalancer_tb.sv
DEPS   := $(RTL) $(BENCH) $(HERE)/wb_rebalancer_tests.svh
# Verilator 5.046 drops writes made in an inner loop of a loop that waits
# for the clock when its Life pass is on, so the pass is turned off.
VFLAGS := --binary --timing --assert -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --top-module wb_rebalancer_tb -I$(HERE)

BIN    := $(BUILD)/obj/Vwb_rebalancer_tb

.PHONY: bin test expect-fail

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

$(BIN): $(DEPS)
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

# make test TEST=name [ARGS="+seed=2 ..."]
test: bin
	$(BIN) +test=$(TEST) $(ARGS)

# a planted fault that must fail in the named check, which the plain run passes
expect-fail: bin
	$(ROOT)/tb/unit/page_map/expect_fail.sh "$(CHECK)" $(PLANT) $(BIN) +test=$(TEST) $(ARGS)
