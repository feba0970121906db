# Top-level bench, built with Verilator

SHELL  := /bin/bash
ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/top_tb
RTL    := $(shell cd $(ROOT) && python3 scripts/files.py fpga-sim)
MODELS := $(addprefix tb/models/,wb_model_pkg.sv wb_transport_pkg.sv wb_rgmii_host.sv wb_transport_host.sv \
            wb_hyperram_model.sv wb_backend_model.sv wb_usb_host.sv wb_mdio_phy_model.sv) tb/common/wb_pool_model.sv
BENCH  := tb/top/wb_top_tb.sv
DEPS   := $(addprefix $(ROOT)/,$(RTL) $(MODELS) $(BENCH)) $(wildcard $(ROOT)/tb/top/*.svh)
BIN    := $(BUILD)/obj/Vwb_top_tb

# Every time step evaluates the core's whole act region several times, so
# the model is built at -O3 and linked with link-time optimization, which
# inlines Verilator's timing scheduler into it. The bench's own long
# coroutines are built at -O0 (tb/top/unoptimized.mk). Variables start at
# zero, as they do at run time without +verilator+rand+reset.
JOBS     := $(shell nproc)
OPTIMIZE := OPT_FAST=-O3 OPT_GLOBAL=-O3
VFLAGS   := --cc --main --exe --timing --assert -fno-life -j 3 --timescale 1ns/1ps --x-initial fast -Wno-fatal -Wno-lint \
            -Wno-style --top-module wb_top_tb -I$(ROOT)/tb/top
LTO      := -CFLAGS -flto -LDFLAGS -flto=auto

# make -C folder with Verilator's makefile and the -O0 list of the folder
define compile
python3 $(ROOT)/scripts/unoptimized_units.py $(1) > $(1)/unoptimized.txt 2>> $(2)
$(MAKE) --no-print-directory -C $(1) -f Vwb_top_tb.mk -f $(ROOT)/tb/top/unoptimized.mk -j$(JOBS) $(OPTIMIZE) \
  UNOPTIMIZED="$$(cat $(1)/unoptimized.txt)" $(3) >> $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

# Long runs use a second build, optimized by GCC from the profile of a
# training run of the short test. It needs about 30% less time than the CI
# build. The final compile reuses the C++ of the profiled one, because
# Verilator does not always write the same C++ twice and GCC rejects a
# profile that does not match.
PGO_BIN      := $(BUILD)/pgo/Vwb_top_tb
PGO_TRAINING := +test=short

# CI runs, one log each; a run writes its exit status as the log's last line.
# The longest come first, so that they start first (seconds at 15 at once:
# trace 492, port_rates_planted 288, pool 271, hr_retrain 246).
CI_RUNS := trace trace_planted port_rates_planted pool hr_retrain line_rate_four resets port_rates ecc \
           management_planted late_leaf management ecc_fatal ahead_kept request_burst pulled_enable pulled_many \
           short planted errors hr_read_reach timeout disabled_port time_limit trace_pop unknown gearing

.PHONY: bin bin-pgo runs catch run

bin:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(BIN)

bin-pgo:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(PGO_BIN)

$(BIN): $(DEPS)
	cd $(ROOT) && verilator $(VFLAGS) $(LTO) -Mdir $(BUILD)/obj $(RTL) $(MODELS) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || (tail -40 $(BUILD)/build.log; exit 1)
	$(call compile,$(BUILD)/obj,$(BUILD)/build.log,)

# The training run may pass or fail, but it must reach the bench's summary,
# or the profile would not cover the run.
$(PGO_BIN): $(DEPS)
	rm -rf $(BUILD)/pgo
	cd $(ROOT) && verilator $(VFLAGS) -Mdir $(BUILD)/pgo $(RTL) $(MODELS) $(BENCH) > $(BUILD)/pgo-build.log 2>&1 \
	  || (tail -40 $(BUILD)/pgo-build.log; exit 1)
	$(call compile,$(BUILD)/pgo,$(BUILD)/pgo-build.log,USER_CPPFLAGS=-fprofile-generate USER_LDFLAGS=-fprofile-generate)
	cd $(ROOT) && { $(PGO_BIN) $(PGO_TRAINING) > $(BUILD)/pgo-training.log 2>&1; test $$? -le 1; } \
	  && grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/pgo-training.log \
	  || (tail -20 $(BUILD)/pgo-training.log; echo "training run of the profiled build failed"; rm -f $(PGO_BIN); exit 1)
	rm -f $(BUILD)/pgo/*.o $(BUILD)/pgo/*.a $(BUILD)/pgo/*.gch $(PGO_BIN)
	$(call compile,$(BUILD)/pgo,$(BUILD)/pgo-build.log,USER_LDFLAGS=-flto=auto \
	  USER_CPPFLAGS="-flto -fprofile-use -fprofile-partial-training -Wno-missing-profile")

ARGS_short   := +test=short
ARGS_errors  := +test=errors
ARGS_resets  := +test=resets +time_limit_us=5000
ARGS_timeout := +test=timeout
ARGS_planted := +test=short +plant=all
ARGS_time_limit := +test=short +time_limit_us=200
ARGS_unknown := +test=none
ARGS_trace_pop := +test=short +plant=trace_pop
ARGS_gearing := +test=short +plant=gearing_order
ARGS_port_rates := +test=port_rates +time_limit_us=7000
ARGS_management := +test=management +time_limit_us=7000
ARGS_port_rates_planted := +test=port_rates +plant=all +time_limit_us=7000
ARGS_management_planted := +test=management +plant=all +time_limit_us=7000
ARGS_trace := +test=trace +time_limit_us=8000
ARGS_trace_planted := +test=trace +plant=trace_entry +events=24 +post=8 +time_limit_us=8000
ARGS_trace_full := +test=trace +events=8800 +post=8000 +time_limit_us=400000
ARGS_ecc := +test=ecc +time_limit_us=6000
ARGS_ecc_planted := +test=ecc +plant=ecc_checks +time_limit_us=6000
ARGS_ecc_fatal := +test=ecc_fatal +time_limit_us=4000
ARGS_ecc_fatal_planted := +test=ecc_fatal +plant=ecc_fatal_single +time_limit_us=4000
ARGS_hr_retrain := +test=hr_retrain +time_limit_us=8000
ARGS_hr_retrain_planted := +test=hr_retrain +plant=retrain_interval +time_limit_us=8000
ARGS_hr_retrain_full := +test=hr_retrain +transfers=600 +time_limit_us=40000
ARGS_hr_read_reach := +test=hr_read_reach +time_limit_us=4000
ARGS_speed_change_planted := +test=speed_change +plant=all +time_limit_us=20000
ARGS_pool := +test=pool +time_limit_us=7000
ARGS_pool_planted := +test=pool +plant=pool_all +time_limit_us=7000
ARGS_ahead_kept := +test=ahead_kept +time_limit_us=5000
ARGS_disabled_port := +test=disabled_port +time_limit_us=5000
ARGS_line_rate_four := +test=line_rate_four +time_limit_us=8000
ARGS_pulled_many := +test=pulled_many +time_limit_us=6000
ARGS_pulled_enable := +test=pulled_many +pull=enable +time_limit_us=6000
ARGS_request_burst := +test=request_burst +time_limit_us=5000
ARGS_request_burst_uneven := +test=request_burst +uneven=1 +time_limit_us=60000
ARGS_late_leaf := +test=late_leaf +time_limit_us=8000

$(BUILD)/%.log: $(BIN)
	cd $(ROOT) && { $(BIN) $(ARGS_$*) > $@.part 2>&1; echo "exit status $$?" >> $@.part; }; mv $@.part $@

# every CI run, as many at once as the machine has cores
runs: bin
	$(MAKE) --no-print-directory -j$(JOBS) $(addprefix $(BUILD)/,$(addsuffix .log,$(CI_RUNS)))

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

# Several tests share one run: make pass LOG=... CHECKS="check;check". Each
# named check must be ok, and no check common to every test may have failed.
COMMON_CHECKS := allocates and pages|free count|unreserved pages|floor_reserve and unreserved|floor and weight writes|releases:|pool model|back-end:|host:|registers read|USB device|HyperRAM devices|test ran to its end

pass: bin
	$(MAKE) --no-print-directory $(BUILD)/$(LOG).log
	@grep -Eq '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/$(LOG).log
	@! grep -E '^FAILED ($(COMMON_CHECKS))' $(BUILD)/$(LOG).log
	@echo "$(CHECKS)" | tr ';' '\n' | while read -r check; do \
	  grep "^$$check " $(BUILD)/$(LOG).log | grep -q ' ok$$' || { echo "not passed: $$check"; exit 1; }; \
	  echo "passed: $$check"; \
	done

# A planted run that an RTL check must stop: make catch-stop LOG=... MESSAGE="..."
catch-stop: bin
	$(MAKE) --no-print-directory $(BUILD)/$(LOG).log
	@tail -n 1 $(BUILD)/$(LOG).log | grep -q "^exit status [1-9]"
	@grep -qF "$(MESSAGE)" $(BUILD)/$(LOG).log
	@echo "caught: $(MESSAGE)"

# any other run, with the profiled build: make run ARGS="+test=rate +size=65536"
run: bin-pgo
	cd $(ROOT) && $(PGO_BIN) $(ARGS)
