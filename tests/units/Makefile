# ============================================================================
# Makefile  Unit testbenches
# ============================================================================

# Run from the repository root as
#   make -C tests/units eth BUILD=$PWD/build/units
# BUILD must be an absolute path. eth-planted builds the testbench against a
# copy of the design with a planted fault and passes only if the run fails.
# vote and vote-planted do the same for the vote, compared with the vote of
# commit VOTE_REFERENCE, or with the vote*.v files of VOTE_REFERENCE_DIR.

BUILD ?= $(abspath ../../build/units)
SEED  ?= 1
ROOT  := $(abspath ../..)

ETH_RTL   := eth_mac.v eth_core.v rgmii_io.v eth_rx.v eth_tx.v eth_bridge.v mdio.v crc32.v async_fifo.v block_ram.v
ETH_CELLS := IDDRX1F.v ODDRX1F.v BB.v DP16KD.v
ETH_FILES := $(addprefix $(ROOT)/rtl/,$(ETH_RTL)) $(addprefix $(ROOT)/sim/ecp5/,$(ETH_CELLS))

VERILATE := verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style --top-module eth_tb_top

.PHONY: eth eth-planted vote vote-planted

eth:
	@mkdir -p $(BUILD)/eth
	$(VERILATE) -Mdir $(BUILD)/eth eth_tb_top.v $(ETH_FILES) eth_tb.cpp > $(BUILD)/eth/build.log 2>&1 \
	    || (tail -30 $(BUILD)/eth/build.log; exit 1)
	$(BUILD)/eth/Veth_tb_top +seed=$(SEED) +verilator+rand+reset+2

# Planted fault: the transmitter pads to 56 bytes instead of 60
eth-planted:
	@mkdir -p $(BUILD)/eth-planted/rtl
	cp $(ETH_FILES) $(BUILD)/eth-planted/rtl/
	sed -i 's/MIN_BODY   = 6.d60/MIN_BODY   = 6'"'"'d56/' $(BUILD)/eth-planted/rtl/eth_tx.v
	! cmp -s $(ROOT)/rtl/eth_tx.v $(BUILD)/eth-planted/rtl/eth_tx.v
	$(VERILATE) -Mdir $(BUILD)/eth-planted eth_tb_top.v $(addprefix $(BUILD)/eth-planted/rtl/,$(ETH_RTL) $(ETH_CELLS)) \
	    eth_tb.cpp > $(BUILD)/eth-planted/build.log 2>&1 || (tail -30 $(BUILD)/eth-planted/build.log; exit 1)
	@if $(BUILD)/eth-planted/Veth_tb_top +seed=$(SEED) +verilator+rand+reset+2; then \
	    echo "FAIL: the testbench passed a design padding to 56 bytes"; exit 1; \
	else echo "PASS: the testbench failed on the planted fault, as it must"; fi

# ----------------------------------------------------------------------------
# Asynchronous FIFO under one-sided resets
# ----------------------------------------------------------------------------

# fifo-planted runs the testbench on rtl/async_fifo.v of FIFO_REFERENCE, the
# last commit whose FIFO reset both sides at once from either side's reset,
# and passes only if the run fails.
FIFO_REFERENCE ?= 5c750d5
FIFO_CELLS     := $(ROOT)/rtl/block_ram.v $(ROOT)/sim/ecp5/DP16KD.v

.PHONY: fifo fifo-planted

fifo:
	@mkdir -p $(BUILD)/fifo
	iverilog -g2005 -o $(BUILD)/fifo/fifo.vvp fifo_tb.v $(ROOT)/rtl/async_fifo.v $(FIFO_CELLS)
	vvp -n $(BUILD)/fifo/fifo.vvp

fifo-planted:
	@mkdir -p $(BUILD)/fifo-planted
	git -C $(ROOT) show $(FIFO_REFERENCE):rtl/async_fifo.v > $(BUILD)/fifo-planted/async_fifo.v
	! cmp -s $(ROOT)/rtl/async_fifo.v $(BUILD)/fifo-planted/async_fifo.v
	iverilog -g2005 -o $(BUILD)/fifo-planted/fifo.vvp fifo_tb.v $(BUILD)/fifo-planted/async_fifo.v $(FIFO_CELLS)
	@if vvp -n $(BUILD)/fifo-planted/fifo.vvp > $(BUILD)/fifo-planted/run.log; then \
	    tail -8 $(BUILD)/fifo-planted/run.log; \
	    echo "FAIL: the testbench passed the FIFO that resets both sides at once"; exit 1; \
	else tail -8 $(BUILD)/fifo-planted/run.log; \
	    echo "PASS: the testbench failed on the FIFO that resets both sides at once, as it must"; fi

# ----------------------------------------------------------------------------
# Bin ring equivalence
# ----------------------------------------------------------------------------

# bins-equiv runs BINS_DUT and rtl/mt_bins.v of BINS_REF side by side and
# compares every output in every cycle. BINS_REF is the last commit with the
# single-cycle apply. It is a fixed hash because a branch name may be absent
# from a clone and HEAD would compare a change with itself. CI's clone holds
# the whole history, and a shallow clone without the commit fails the check.
# bins-equiv-planted passes only if each planted copy of the reference
# fails by a mismatch. BINS_DUT must be an absolute path, for example
#   make -C tests/units bins-equiv BUILD=$PWD/build/units BINS_DUT=$PWD/rtl/mt_bins.v
BINS_REF    ?= 2cf076e
BINS_DUT    ?= $(ROOT)/rtl/mt_bins.v
BINS_SEEDS  ?= 1 2 3
BINS_CYCLES ?= 1000000

.PHONY: bins-equiv bins-equiv-planted

bins-equiv:
	REF=$(BINS_REF) SEEDS="$(BINS_SEEDS)" CYCLES=$(BINS_CYCLES) \
	    sh $(ROOT)/tests/units/bins_equiv.sh run $(BUILD)/bins-equiv $(BINS_DUT)

bins-equiv-planted:
	REF=$(BINS_REF) CYCLES=200000 sh $(ROOT)/tests/units/bins_equiv.sh planted $(BUILD)/bins-equiv-planted

# ----------------------------------------------------------------------------
# Vote against its reference
# ----------------------------------------------------------------------------

VOTE_REFERENCE     ?= 2cf076ed95a0cf7c39627d45be6ad3b4914cc60f
VOTE_REFERENCE_DIR ?=
VOTE_CYCLES        ?= 1000000

VOTE_RTL := $(notdir $(wildcard $(ROOT)/rtl/vote*.v)) copy_register.v
VOTE_REF := $(BUILD)/vote-reference

VOTE_VERILATE := verilator --cc --exe --build -j 4 -O2 --x-assign unique --x-initial unique \
                 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style --top-module vote_pair

# Every module of the reference takes the suffix _reference, so that both
# votes build into one model
$(VOTE_REF)/stamp: FORCE
	@rm -rf $(VOTE_REF) && mkdir -p $(VOTE_REF)/source
	@if [ -n "$(VOTE_REFERENCE_DIR)" ]; then \
	    cp $(VOTE_REFERENCE_DIR)/vote*.v $(VOTE_REF)/source/; \
	else \
	    files=$$(git -C $(ROOT) ls-tree --name-only $(VOTE_REFERENCE) rtl/ | grep -E '^rtl/vote[a-z_]*\.v$$') \
	        || { echo "no vote files at $(VOTE_REFERENCE)"; exit 1; }; \
	    for file in $$files; do \
	        git -C $(ROOT) show $(VOTE_REFERENCE):$$file > $(VOTE_REF)/source/$$(basename $$file) || exit 1; \
	    done; \
	fi
	@names=$$(cd $(VOTE_REF)/source && ls vote*.v | sed 's/\.v$$//' | sort -r | paste -sd'|'); \
	for file in $(VOTE_REF)/source/vote*.v; do \
	    sed -E "s/\\b($$names)\\b/\\1_reference/g" $$file > $(VOTE_REF)/$$(basename $$file .v)_reference.v; \
	done
	@grep -q '^module vote_reference ' $(VOTE_REF)/vote_reference.v || { echo "no module vote_reference"; exit 1; }
	@touch $@

vote: $(VOTE_REF)/stamp
	@mkdir -p $(BUILD)/vote
	$(VOTE_VERILATE) -Mdir $(BUILD)/vote vote_pair.v $(addprefix $(ROOT)/rtl/,$(VOTE_RTL)) $(VOTE_REF)/vote*_reference.v \
	    vote_tb.cpp > $(BUILD)/vote/build.log 2>&1 || (tail -30 $(BUILD)/vote/build.log; exit 1)
	$(BUILD)/vote/Vvote_pair +seed=$(SEED) +cycles=$(VOTE_CYCLES) +verilator+rand+reset+2

# Planted fault: a tie between bins n-1 and n of one group goes to bin n
vote-planted: $(VOTE_REF)/stamp
	@mkdir -p $(BUILD)/vote-planted/rtl
	cp $(addprefix $(ROOT)/rtl/,$(VOTE_RTL)) $(BUILD)/vote-planted/rtl/
	sed -i 's/vote_outranks_split #(.TIE(1)) own_p /vote_outranks_split #(.TIE(0)) own_p /' $(BUILD)/vote-planted/rtl/vote.v
	! cmp -s $(ROOT)/rtl/vote.v $(BUILD)/vote-planted/rtl/vote.v
	$(VOTE_VERILATE) -Mdir $(BUILD)/vote-planted vote_pair.v $(addprefix $(BUILD)/vote-planted/rtl/,$(VOTE_RTL)) \
	    $(VOTE_REF)/vote*_reference.v vote_tb.cpp > $(BUILD)/vote-planted/build.log 2>&1 \
	    || (tail -30 $(BUILD)/vote-planted/build.log; exit 1)
	@if $(BUILD)/vote-planted/Vvote_pair +seed=$(SEED) +cycles=$(VOTE_CYCLES) +verilator+rand+reset+2; then \
	    echo "FAIL: the testbench passed a vote with a flipped tie"; exit 1; \
	else echo "PASS: the testbench failed on the planted fault, as it must"; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Link relock time
# ----------------------------------------------------------------------------

# relock runs one link receiver with its receive clock cells and its clock
# monitor through clock stops and rx resets, and fails when a link does not
# run from the orbit frame 256 frames after its clean input returned. The
# report gives, in frames from the first clean frame, the rx_rst release,
# the lock of the last lane and the first frame that the link decodes while
# it waits for an orbit frame (ready). Every trial is listed in
# $(BUILD)/relock/trials.txt. The probes of the lane training are built in
# only while rtl/link_lane.v and rtl/link_rx.v hold the signals that they
# read. RELOCK_RTL_DIR can point to a copy of rtl/ to try a change first.
RELOCK_RTL_DIR ?= $(ROOT)/rtl
RELOCK_RTL   := link_rx.v link_lane.v resets.v async_fifo.v block_ram.v
RELOCK_CELLS := $(addprefix $(ROOT)/sim/ecp5/,DELAYF.v IDDRX2F.v ECLKSYNCB.v CLKDIVF.v DP16KD.v)
RELOCK_JOBS  ?= 12
RELOCK_ARGS  ?=
RELOCK_LANE_NAMES := dwell_tick dwell_found frames header_ok surviving
RELOCK_LINK_NAMES := decode_now link_state data_lane
RELOCK_PROBES := $(shell cd $(RELOCK_RTL_DIR) && \
    for name in $(RELOCK_LANE_NAMES); do grep -qw $$name link_lane.v || exit 0; done; \
    for name in $(RELOCK_LINK_NAMES); do grep -qw $$name link_rx.v || exit 0; done; \
    echo +define+RELOCK_PROBES)

.PHONY: relock

# The design files are Verilog-2005 and the cell models use SystemVerilog
# system tasks, so each design file is read through a wrapper that sets its
# keywords, as in the top-level testbench.
relock:
	@rm -rf $(BUILD)/relock && mkdir -p $(BUILD)/relock/rtl
	@for file in $(RELOCK_RTL); do \
	    test -f $(RELOCK_RTL_DIR)/$$file || { echo "$(RELOCK_RTL_DIR)/$$file is missing"; exit 1; }; \
	    printf '`begin_keywords "1364-2005"\n`include "%s"\n`end_keywords\n' $(RELOCK_RTL_DIR)/$$file \
	        > $(BUILD)/relock/rtl/$$file; \
	done
	verilator --cc --exe --build --timing --timescale 1ns/1ps -j $(RELOCK_JOBS) \
	    --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style $(RELOCK_PROBES) \
	    -CFLAGS "-std=c++17 -O2" -LDFLAGS -pthread -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	    --top-module relock_tb -Mdir $(BUILD)/relock relock_tb.sv $(RELOCK_CELLS) \
	    $(addprefix $(BUILD)/relock/rtl/,$(RELOCK_RTL)) relock_tb.cpp > $(BUILD)/relock/build.log 2>&1 \
	    || (tail -30 $(BUILD)/relock/build.log; exit 1)
	$(BUILD)/relock/Vrelock_tb +jobs=$(RELOCK_JOBS) +log=$(BUILD)/relock/trials.txt $(RELOCK_ARGS)

# relock-planted runs the bench on rtl/link_lane.v of RELOCK_REFERENCE, the
# last commit whose lane counted its lock run only after the delay had
# settled, and passes only if the run fails.
RELOCK_REFERENCE ?= 670148d

.PHONY: relock-planted

relock-planted:
	@rm -rf $(BUILD)/relock-planted && mkdir -p $(BUILD)/relock-planted/rtl
	cp $(addprefix $(ROOT)/rtl/,$(RELOCK_RTL)) $(BUILD)/relock-planted/rtl/
	git -C $(ROOT) show $(RELOCK_REFERENCE):rtl/link_lane.v > $(BUILD)/relock-planted/rtl/link_lane.v
	! cmp -s $(ROOT)/rtl/link_lane.v $(BUILD)/relock-planted/rtl/link_lane.v
	@if $(MAKE) --no-print-directory relock BUILD=$(BUILD)/relock-planted \
	        RELOCK_RTL_DIR=$(BUILD)/relock-planted/rtl > $(BUILD)/relock-planted/run.log 2>&1; then \
	    tail -3 $(BUILD)/relock-planted/run.log; \
	    echo "FAIL: the bench passed the lane of $(RELOCK_REFERENCE)"; exit 1; \
	else tail -3 $(BUILD)/relock-planted/run.log; \
	    echo "PASS: the bench failed on the lane of $(RELOCK_REFERENCE), as it must"; fi
