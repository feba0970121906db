# Core-level allocator bench, built with Verilator

SHELL     := /bin/bash
ROOT      := $(abspath ../..)
BUILD     := $(ROOT)/build/core_tb
ALLOCATOR ?= $(ROOT)/rtl/core/wb_allocator.sv
RTL       := $(ROOT)/rtl/core/wb_pkg.sv $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
             $(ROOT)/rtl/core/wb_secded_enc.sv $(ROOT)/rtl/core/wb_secded_dec.sv $(ALLOCATOR)
BENCH     := $(ROOT)/tb/common/wb_pool_model.sv $(ROOT)/tb/core/wb_core_tb.sv
DEPS      := $(RTL) $(BENCH) $(ROOT)/tb/core/wb_core_tests.svh
VFLAGS    := --binary --timing -fno-life -j 3 --timescale 1ns/1ps -Wno-fatal --top-module wb_core_tb -I$(ROOT)/tb/core

FULL_BIN  := $(BUILD)/full/Vwb_core_tb
SMALL_BIN := $(BUILD)/small/Vwb_core_tb

# Saturation lengths. CI runs the short one; the release needs the long one.
CI_CYCLES     := 60000
CI_MIN_FULL   := 25000
FULL_CYCLES   := 1200000
FULL_MIN_FULL := 500000

CATCH := page ok free floor bound refuse leak double short ecc no-run

.PHONY: all ci full bins test-init test-directed test-directed-small test-ecc test-saturation test-random \
        $(addprefix catch-,$(CATCH))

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

SEED ?= 0
test-random: bins
	$(SMALL_BIN) +test=random +cycles=200000 +seed=$(SEED)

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
	$(EXPECT) "free count at or above the floor reserve" $(FULL_BIN) $(SHORT) +fault=floor
catch-bound: bins
	$(EXPECT) "bank bound and four eligible banks" $(FULL_BIN) $(SHORT) +fault=bound
catch-refuse: bins
	$(EXPECT) "no request refused with 16 or more pages free" $(FULL_BIN) $(SHORT) +fault=refuse
catch-leak: bins
	$(EXPECT) "end of run pool check" $(FULL_BIN) $(SHORT) +fault=leak
catch-double: bins
	$(EXPECT) "pool model consistency" $(FULL_BIN) $(SHORT) +fault=double
catch-short: bins
	$(EXPECT) "enough cycles with four allocates and two releases" $(FULL_BIN) +test=saturation +cycles=20000 +min_full=500000
catch-ecc: bins
	$(EXPECT) "single-bit error corrected and counted once" $(FULL_BIN) +test=ecc +fault=ecc
catch-no-run: bins
	$(EXPECT) "free count, bank counts and pointers match the model (0 cycles" $(FULL_BIN) +test=none

ci: test-init test-directed test-directed-small test-ecc test-saturation test-random $(addprefix catch-,$(CATCH))

full: bins
	$(FULL_BIN) +test=saturation +cycles=$(FULL_CYCLES) +min_full=$(FULL_MIN_FULL) +seed=1 | tee $(BUILD)/saturation_full.log; exit $${PIPESTATUS[0]}
