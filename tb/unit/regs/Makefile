# Register block unit bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/regs_tb/regs
HERE   := $(ROOT)/tb/unit/regs
REGS   ?= $(ROOT)/rtl/core/wb_regs.sv
RTL    := $(ROOT)/rtl/core/wb_pkg.sv $(REGS)
BENCH  := $(HERE)/wb_regs_tb.sv
DEPS   := $(RTL) $(BENCH) $(HERE)/wb_regs_tests.svh $(HERE)/Makefile
VFLAGS := --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --top-module wb_regs_tb -I$(HERE) -fno-life
BIN    := $(BUILD)/obj/Vwb_regs_tb

.PHONY: bin test expect-fail

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

$(BIN): $(DEPS)
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

# make test TEST=name [ARGS=+seed=2]
test: bin
	$(BIN) +test=$(TEST) $(ARGS)

# a run with a planted fault that must fail in the named check
expect-fail: bin
	$(ROOT)/tb/core/expect_fail.sh "$(CHECK)" $(BIN) +test=$(TEST) $(ARGS)
