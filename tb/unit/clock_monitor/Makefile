# Clock presence monitor unit bench, built with Verilator

SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/mac_tb/clock_monitor
MONITOR ?= $(ROOT)/rtl/core/wb_clock_monitor.sv
RTL     := $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(MONITOR)
BENCH   := $(ROOT)/tb/models/wb_model_pkg.sv $(ROOT)/tb/unit/clock_monitor/wb_clock_monitor_tb.sv
VFLAGS  := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
           --top-module wb_clock_monitor_tb
BIN     := $(BUILD)/obj/Vwb_clock_monitor_tb

.PHONY: bin expect-fail

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

$(BIN): $(RTL) $(BENCH)
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

# A run that must fail, and fail in the named check
expect-fail: bin
	$(ROOT)/tb/unit/mac/expect_fail.sh "$(CHECK)" $(BIN) +test=$(TEST) $(ARGS)
