# USB bridge unit bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../../..)
BUILD  ?= $(ROOT)/build/mac_tb/usb_bridge
BRIDGE ?= $(ROOT)/rtl/core/wb_usb_bridge.sv
RTL    := $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(ROOT)/rtl/core/wb_mac_reset_pair.sv $(BRIDGE)
BENCH  := $(ROOT)/tb/models/wb_model_pkg.sv $(ROOT)/tb/models/wb_usb_host.sv \
          $(ROOT)/tb/unit/usb_bridge/wb_usb_bridge_tb.sv
DEPS   := $(RTL) $(BENCH) $(ROOT)/tb/unit/usb_bridge/wb_usb_bridge_tests.svh
VFLAGS := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --top-module wb_usb_bridge_tb -I$(ROOT)/tb/unit/usb_bridge
BIN    := $(BUILD)/obj/Vwb_usb_bridge_tb

.PHONY: bin expect-fail

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

$(BIN): $(DEPS)
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

# A run that must fail, and fail in the named check
expect-fail: bin
	$(ROOT)/tb/unit/mac/expect_fail.sh "$(CHECK)" $(BIN) +test=$(TEST) $(ARGS)
