# ============================================================================
# Makefile  Top-level Verilator testbench build and case runs
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= /var/cache/dtbx/tb/obj
LOGS  ?= $(BUILD)/logs
CASE  ?= tb_clean_tracks
JOBS  ?= 2
OPT_FAST ?= -O1

CASES  := $(ROOT)/tests/cases
RTL_DIR ?= $(ROOT)/rtl
RTL    := $(sort $(wildcard $(RTL_DIR)/*.v))
CELLS  := $(sort $(wildcard $(ROOT)/sim/ecp5/*.v))
MODEL  := $(sort $(wildcard $(ROOT)/model/src/*.cpp))
TB_CPP := $(addprefix $(ROOT)/tb/,tb_main.cpp capture.cpp stimulus.cpp case_file.cpp phy.cpp eth_check.cpp)
TB_DEP := $(TB_CPP) $(wildcard $(ROOT)/tb/*.h) $(ROOT)/tb/tb_harness.sv \
          $(wildcard $(ROOT)/model/include/dtbx/*.h) $(wildcard $(ROOT)/model/src/*.h) \
          $(wildcard $(ROOT)/model/gen/*.h) $(wildcard $(ROOT)/rtl/gen/*)
BINARY := $(BUILD)/Vtb_harness
TB_CPP += $(ROOT)/tb/candidates.cpp
TB_DEP += $(ROOT)/tb/candidates.cpp

# Cell models carry # delays, so the build needs --timing. Times are in
# picoseconds to resolve the 25 ps DELAYF taps.
VFLAGS := --cc --exe --build --timing --timescale 1ns/1ps \
          --top-module tb_harness -Wno-fatal -Wno-lint -Wno-style \
          -fno-inline --x-assign fast --x-initial fast --output-split 20000 \
          -I$(ROOT)/rtl -I$(ROOT)/rtl/gen -I$(ROOT)/sim/ecp5 \
          -CFLAGS "-std=c++17 -I$(ROOT)/tb -I$(ROOT)/model/include -I$(ROOT)/model/src -I$(ROOT)/model/gen" \
          -MAKEFLAGS "OPT_FAST=$(OPT_FAST) OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
          --Mdir $(BUILD)/verilated -o $(BINARY)

.PHONY: all run short long selftest no-forward clean

all: $(BINARY)

# The design is Verilog-2005 and the cell models use SystemVerilog system
# tasks, so every design file is read through a wrapper that sets its
# keywords.
WRAPPED := $(addprefix $(BUILD)/rtl2005/,$(notdir $(RTL)))

$(BINARY): $(RTL) $(CELLS) $(MODEL) $(TB_DEP) $(ROOT)/tb/Makefile
	@test -f $(ROOT)/rtl/dtbx_top.v || { echo "rtl/dtbx_top.v is missing"; exit 1; }
	@test -n "$(MODEL)" || { echo "model/src has no sources"; exit 1; }
	rm -rf $(BUILD)/rtl2005
	mkdir -p $(BUILD)/rtl2005
	for file in $(RTL); do \
	    printf '`begin_keywords "1364-2005"\n`include "%s"\n`end_keywords\n' $$file \
	        > $(BUILD)/rtl2005/$$(basename $$file); \
	done
	verilator $(VFLAGS) -j $(JOBS) $(ROOT)/tb/tb_harness.sv $(CELLS) $(WRAPPED) $(TB_CPP) $(MODEL)

# Runs start in the repository root, where the design finds its table files.
# A simulator error or a missing memory file fails the run.
SHELL := /bin/bash

run: $(BINARY)
	cd $(ROOT) && set -o pipefail && $(BINARY) $(CASES)/$(CASE).txt 2>&1 | tee $(BUILD)/$(CASE).log
	! grep -Eq '^%Error|readmem file not found' $(BUILD)/$(CASE).log

short: $(BINARY)
	cd $(ROOT) && JOBS=$(JOBS) tb/run_cases.sh $(BINARY) tb/short.txt $(CASES) $(LOGS)

long: $(BINARY)
	cd $(ROOT) && JOBS=$(JOBS) tb/run_cases.sh $(BINARY) tb/long.txt $(CASES) $(LOGS)

# The capture and comparison alone, fed with the model's own output: the
# clean case must pass and the wrong-latency case must fail with exit 1. The
# PHY model is looped back on itself, and must fail when sampled late.
selftest: $(BINARY)
	$(BINARY) --phy-self-test
	cd $(ROOT) && $(BINARY) $(CASES)/tb_clean_tracks.txt --self-test
	cd $(ROOT) && $(BINARY) $(CASES)/tb_bad_latency.txt --self-test > $(BUILD)/selftest_bad.log; \
	    status=$$?; tail -n 3 $(BUILD)/selftest_bad.log; test $$status -eq 1

# The bin ring's read-during-write assertion, seen to fail once: a copy of
# the design whose bin ring never forwards the word written in its read cycle
# must stop on the assertion in tb_same_crossing. A patch that no longer
# applies fails too.
PLANTED := $(BUILD)/no_forward

no-forward:
	rm -rf $(PLANTED)
	mkdir -p $(PLANTED)/rtl
	cp $(ROOT)/rtl/*.v $(PLANTED)/rtl/
	sed -i -e 's/^\( *rank_pending *<=\).*;/\1 1'"'"'b0;/' \
	    -e 's/^\( *data_pending *<=\).*;/\1 1'"'"'b0;/' $(PLANTED)/rtl/mt_bins.v
	test $$(grep -c "_pending *<= 1'b0;" $(PLANTED)/rtl/mt_bins.v) -eq 2
	$(MAKE) --no-print-directory BUILD=$(PLANTED)/obj RTL_DIR=$(PLANTED)/rtl $(PLANTED)/obj/Vtb_harness
	cd $(ROOT) && $(PLANTED)/obj/Vtb_harness $(CASES)/tb_same_crossing.txt > $(PLANTED)/run.log 2>&1; \
	    status=$$?; grep -m1 "bin ring: .* written in its read cycle" $(PLANTED)/run.log && \
	    test $$status -ne 0 && echo "no-forward: the assertion fired (exit $$status)"

clean:
	rm -rf $(BUILD)

# Engine checks seen to fail: each planted fault of engine_faults.sh must
# fail its case with its own report line, and the unchanged design must not
.PHONY: engine-faults
engine-faults:
	JOBS=$(JOBS) $(ROOT)/tb/engine_faults.sh $(BUILD)/engine_faults
