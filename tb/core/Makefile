# Core-level bench of the allocator and the rebalancer, built with Verilator

SHELL     := /bin/bash
ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/core_tb
ALLOCATOR ?= $(ROOT)/rtl/core/wb_allocator.sv
REBALANCER ?= $(ROOT)/rtl/core/wb_rebalancer.sv
RTL       := $(ROOT)/rtl/core/wb_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
             $(ROOT)/rtl/core/wb_secded_enc.sv $(ROOT)/rtl/core/wb_secded_dec.sv $(ALLOCATOR) $(REBALANCER) \
             $(ROOT)/rtl/core/wb_trace.sv
BENCH     := $(ROOT)/tb/common/wb_pool_model.sv $(ROOT)/tb/core/wb_core_tb.sv
DEPS      := $(RTL) $(BENCH) $(ROOT)/tb/core/wb_core_tests.svh $(ROOT)/tb/core/wb_core_tests_pool.svh
VFLAGS    := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal --top-module wb_core_tb -I$(ROOT)/tb/core

FULL_BIN  := $(BUILD)/full/Vwb_core_tb
SMALL_BIN := $(BUILD)/small/Vwb_core_tb

# Saturation lengths. CI runs the short one; the release needs the long one.
CI_CYCLES     := 60000
CI_MIN_FULL   := 25000
FULL_CYCLES   := 1200000
FULL_MIN_FULL := 500000

CATCH := page ok free floor bound refuse leak double unsent short ecc no-run case case-file loss spare no-drop \
         trace-entry trace-parity r7-skip r7-share r20-admit

.PHONY: all ci full bins test-init test-directed test-directed-small test-ecc test-saturation test-random test-trace \
        test-case test-r7 test-floor-loss $(addprefix catch-,$(CATCH))

all: ci

$(FULL_BIN): $(DEPS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -Mdir $(BUILD)/full $(RTL) $(BENCH)

$(SMALL_BIN): $(DEPS)
	mkdir -p $(BUILD)
	verilator $(VFLAGS) -GNPAGES=64 -Mdir $(BUILD)/small $(RTL) $(BENCH)

# Tests may be started side by side, so the builds take a lock first.
bins:
	mkdir -p $(BUILD)
	flock $(BUILD)/build.lock $(MAKE) --no-print-directory $(FULL_BIN) $(SMALL_BIN)

test-init: bins
	$(FULL_BIN) +test=init

test-directed: bins
	$(FULL_BIN) +test=directed

test-directed-small: bins
	$(SMALL_BIN) +test=directed

test-ecc: bins
	$(FULL_BIN) +test=ecc

test-saturation: bins
	$(FULL_BIN) +test=saturation +cycles=$(CI_CYCLES) +min_full=$(CI_MIN_FULL)

test-trace: bins
	$(FULL_BIN) +test=trace

# 64 busy owners with unequal weights and minimum floors (review R-7), and
# an admission at the floor after a page is lost (review R-20)
test-r7: bins
	$(FULL_BIN) +test=r7 +cycles=100000

test-floor-loss: bins
	$(FULL_BIN) +test=floor_loss

SEED ?= 0
test-random: bins
	$(SMALL_BIN) +test=random +cycles=200000 +seed=$(SEED)

# replay of a Murphi counterexample: make test-case CASE=model_pool_two_above_floor
CASES := $(ROOT)/tests/cases
test-case: bins
	$(FULL_BIN) +test=case +case=$(CASES)/$(CASE).txt

# Each checker must fail once on a planted error.
EXPECT   := $(ROOT)/tb/core/expect_fail.sh
SHORT    := +test=saturation +cycles=20000 +min_full=5000

catch-page: bins
	$(EXPECT) "grants and pages match the model" $(FULL_BIN) $(SHORT) +fault=page
catch-ok: bins
	$(EXPECT) "grants and pages match the model" $(FULL_BIN) $(SHORT) +fault=ok
catch-free: bins
	$(EXPECT) "free count, bank counts and pointers" $(FULL_BIN) $(SHORT) +fault=free
catch-floor: bins
	$(EXPECT) "unreserved pages at or above the floor reserve" $(FULL_BIN) $(SHORT) +fault=floor
catch-bound: bins
	$(EXPECT) "bank bound and four eligible banks" $(FULL_BIN) $(SHORT) +fault=bound
catch-refuse: bins
	$(EXPECT) "no request refused with 16 or more pages free" $(FULL_BIN) $(SHORT) +fault=refuse
catch-leak: bins
	$(EXPECT) "end of run pool check" $(FULL_BIN) $(SHORT) +fault=leak
catch-double: bins
	$(EXPECT) "pool model consistency" $(FULL_BIN) $(SHORT) +fault=double
catch-unsent: bins
	$(EXPECT) "pool model consistency" $(FULL_BIN) $(SHORT) +fault=unsent
catch-short: bins
	$(EXPECT) "enough cycles with four allocates and two releases" $(FULL_BIN) +test=saturation +cycles=20000 +min_full=500000
catch-ecc: bins
	$(EXPECT) "single-bit error corrected and counted once" $(FULL_BIN) +test=ecc +fault=ecc
catch-no-run: bins
	$(EXPECT) "free count, bank counts and pointers match the model (0 cycles" $(FULL_BIN) +test=none
catch-case: bins
	$(EXPECT) "case expectations" $(FULL_BIN) +test=case +case=$(CASES)/model_pool_release_and_admit.txt +fault=case
catch-case-file: bins
	$(EXPECT) "case expectations" $(FULL_BIN) +test=case +case=$(CASES)/no_such_case.txt
catch-loss: bins
	$(EXPECT) "bank bound ceil(free/8) + 1" $(FULL_BIN) +test=case +case=$(CASES)/model_banks_ecc_bound.txt +fault=loss
catch-spare: bins
	$(EXPECT) "unreserved at or above floor_reserve" $(FULL_BIN) +test=case +case=$(CASES)/model_pool_two_above_floor.txt +fault=spare
catch-no-drop: bins
	$(EXPECT) "case expectations" $(FULL_BIN) +test=case +case=$(CASES)/model_banks_ecc_bound.txt +fault=nodrop

catch-r7-skip: bins
	$(EXPECT) "R-7: no owner waits over 1,024 cycles" $(FULL_BIN) +test=r7 +cycles=20000 +fault=r7_skip
catch-r7-share: bins
	$(EXPECT) "R-7: shares by weight" $(FULL_BIN) +test=r7 +cycles=20000 +fault=r7_share
catch-r20-admit: bins
	$(EXPECT) "R-20: an admission at the floor refused" $(FULL_BIN) +test=floor_loss +fault=r20_admit

catch-trace-entry: bins
	$(EXPECT) "trace: every entry as the bench saw it" $(FULL_BIN) +test=trace +fault=trace_entry
catch-trace-parity: bins
	$(EXPECT) "trace: even byte parity" $(FULL_BIN) +test=trace +fault=trace_parity

CI_CASES := model_pool_release_and_admit model_pool_two_above_floor model_banks_ecc_bound

ci: test-init test-directed test-directed-small test-ecc test-saturation test-random test-trace test-r7 test-floor-loss \
    $(addprefix catch-,$(CATCH))
	for name in $(CI_CASES); do $(MAKE) --no-print-directory test-case CASE=$$name || exit 1; done

full: bins
	$(FULL_BIN) +test=saturation +cycles=$(FULL_CYCLES) +min_full=$(FULL_MIN_FULL) +seed=1 | tee $(BUILD)/saturation_full.log; exit $${PIPESTATUS[0]}
