# HyperRAM channel unit bench, built with Verilator

SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/hr_tb
CHANNEL ?= $(ROOT)/rtl/core/wb_hr_channel.sv
RTL     := $(ROOT)/rtl/core/wb_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) $(ROOT)/rtl/core/wb_async_fifo.sv $(ROOT)/rtl/core/wb_reset_pair.sv $(ROOT)/rtl/core/wb_hr_capture.sv $(CHANNEL)
CELLS   := $(addprefix $(ROOT)/sim/ecp5/,DELAYF.sv BB.sv)
BENCH   := $(ROOT)/tb/models/wb_hyperram_model.sv $(ROOT)/tb/models/wb_hr_phy_model.sv \
           $(ROOT)/tb/unit/hr_channel/wb_hr_channel_tb.sv
DEPS    := $(RTL) $(CELLS) $(BENCH) $(wildcard $(ROOT)/tb/unit/hr_channel/*.svh)
VFLAGS  := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
           --top-module wb_hr_channel_tb -I$(ROOT)/tb/unit/hr_channel
BIN     := $(BUILD)/obj/Vwb_hr_channel_tb
MODEL_BIN := $(BUILD)/model/Vwb_hyperram_model_tb

.PHONY: bin model-bin expect-fail
bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

model-bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/model.lock $(MAKE) --no-print-directory $(MODEL_BIN)

$(BIN): $(DEPS)
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(CELLS) $(BENCH) > $(BUILD)/build.log 2>&1 || (tail -40 $(BUILD)/build.log; exit 1)

$(MODEL_BIN): $(ROOT)/tb/models/wb_hyperram_model.sv $(ROOT)/tb/unit/hr_channel/wb_hyperram_model_tb.sv
	verilator --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module wb_hyperram_model_tb -Mdir $(BUILD)/model $^ > $(BUILD)/model.log 2>&1 || (tail -40 $(BUILD)/model.log; exit 1)

# A run that must fail, and fail in the named check
expect-fail: bin
	$(BIN) +test=$(TEST) $(ARGS) > $(BUILD)/expect-fail-$(NAME).log 2>&1; test $$? -ne 0
	grep -q "^$(CHECK) .*FAILED" $(BUILD)/expect-fail-$(NAME).log
