# Page map unit bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/pool_tb/page_map
HERE   := $(ROOT)/tb/unit/page_map
PAGE_MAP ?= $(sort $(wildcard $(ROOT)/rtl/core/wb_page_map*.sv))
RTL    := $(ROOT)/rtl/core/wb_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
          $(ROOT)/rtl/core/wb_secded_enc.sv $(ROOT)/rtl/core/wb_secded_dec.sv $(PAGE_MAP)
BENCH  := $(HERE)/wb_page_map_tb.sv
DEPS   := $(RTL) $(BENCH) $(HERE)/wb_page_map_tests.svh
# Verilator 5.046 drops writes made in an inner loop of a loop that waits
# for the clock when its Life pass is on, so the pass is turned off.
VFLAGS := --binary --timing --assert -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --top-module wb_page_map_tb -I$(HERE)

FULL_BIN  := $(BUILD)/full/Vwb_page_map_tb
SMALL_BIN := $(BUILD)/small/Vwb_page_map_tb

.PHONY: bins test small expect-fail

bins:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(FULL_BIN) $(SMALL_BIN)

$(FULL_BIN): $(DEPS)
	verilator $(VFLAGS) -Mdir $(BUILD)/full $(RTL) $(BENCH) > $(BUILD)/full.build.log 2>&1 \
	  || (tail -40 $(BUILD)/full.build.log; exit 1)

$(SMALL_BIN): $(DEPS)
	verilator $(VFLAGS) -GNPAGES=64 -Mdir $(BUILD)/small $(RTL) $(BENCH) \
	  > $(BUILD)/small.build.log 2>&1 || (tail -40 $(BUILD)/small.build.log; exit 1)

# make test TEST=name [ARGS="+seed=2 ..."], full size
test: bins
	$(FULL_BIN) +test=$(TEST) $(ARGS)

# 64 pages
small: bins
	$(SMALL_BIN) +test=$(TEST) $(ARGS)

# a planted fault that must fail in the named check, which the plain run passes
expect-fail: bins
	$(ROOT)/tb/unit/page_map/expect_fail.sh "$(CHECK)" $(PLANT) $(FULL_BIN) +test=$(TEST) $(ARGS)
