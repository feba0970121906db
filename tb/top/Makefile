# Top-level bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/top_tb
RTL    := $(shell cd $(ROOT) && python3 scripts/files.py fpga-sim)
MODELS := $(addprefix tb/models/,wb_model_pkg.sv wb_transport_pkg.sv wb_rgmii_host.sv wb_transport_host.sv \
            wb_hyperram_model.sv wb_backend_model.sv wb_usb_host.sv) tb/common/wb_pool_model.sv
BENCH  := tb/top/wb_top_tb.sv
DEPS   := $(addprefix $(ROOT)/,$(RTL) $(MODELS) $(BENCH) tb/top/wb_top_tests.svh)
BIN    := $(BUILD)/obj/Vwb_top_tb

# The core's act region is evaluated at every time step of the pin models,
# so the model is built with -O2 rather than Verilator's default -Os.
VFLAGS := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
          --top-module wb_top_tb -I$(ROOT)/tb/top -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2"

# CI runs, one log each; a run writes its exit status as the log's last line
CI_RUNS := resets short planted errors timeout time_limit unknown

.PHONY: bin runs catch run

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

$(BIN): $(DEPS)
	cd $(ROOT) && verilator $(VFLAGS) -Mdir $(BUILD)/obj $(RTL) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)

ARGS_short   := +test=short
ARGS_errors  := +test=errors
ARGS_resets  := +test=resets +time_limit_us=5000
ARGS_timeout := +test=timeout
ARGS_planted := +test=short +plant=all
ARGS_time_limit := +test=short +time_limit_us=200
ARGS_unknown := +test=none

$(BUILD)/%.log: $(BIN)
	cd $(ROOT) && { $(BIN) $(ARGS_$*) > $@.part 2>&1; echo "exit status $$?" >> $@.part; }; mv $@.part $@

# every CI run, three at a time
runs: bin
	$(MAKE) --no-print-directory -j3 $(addprefix $(BUILD)/,$(addsuffix .log,$(CI_RUNS)))

# A run passes when it exits 0 after its summary line.
result-%: bin
	$(MAKE) --no-print-directory $(BUILD)/$*.log
	@tail -n 3 $(BUILD)/$*.log
	@tail -n 1 $(BUILD)/$*.log | grep -qx "exit status 0"
	@tail -n 2 $(BUILD)/$*.log | head -1 | grep -Eq '^[0-9]+ passed, 0 failed$$'

# A planted run must fail, in the named check and with the named message:
# make catch LOG=planted CHECK="..." MESSAGE="..."
catch: bin
	$(MAKE) --no-print-directory $(BUILD)/$(LOG).log
	@tail -n 1 $(BUILD)/$(LOG).log | grep -qx "exit status 1"
	@tail -n 2 $(BUILD)/$(LOG).log | head -1 | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
	@grep -q "^FAILED $(CHECK)" $(BUILD)/$(LOG).log
	@grep -qF "$(MESSAGE)" $(BUILD)/$(LOG).log
	@echo "caught: $(CHECK)"

# any other run: make run ARGS="+test=rate +size=65536"
run: bin
	cd $(ROOT) && $(BIN) $(ARGS)
