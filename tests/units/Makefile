# ============================================================================
# Makefile  Unit testbenches
# ============================================================================

# Run from the repository root as
#   make -C tests/units eth BUILD=$PWD/build/units
# BUILD must be an absolute path. eth-planted builds the testbench against a
# copy of the design with a planted fault and passes only if the run fails.

BUILD ?= $(abspath ../../build/units)
SEED  ?= 1
ROOT  := $(abspath ../..)

ETH_RTL   := eth_mac.v eth_core.v rgmii_io.v eth_rx.v eth_tx.v eth_bridge.v mdio.v crc32.v async_fifo.v block_ram.v
ETH_CELLS := IDDRX1F.v ODDRX1F.v BB.v DP16KD.v
ETH_FILES := $(addprefix $(ROOT)/rtl/,$(ETH_RTL)) $(addprefix $(ROOT)/sim/ecp5/,$(ETH_CELLS))

VERILATE := verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style --top-module eth_tb_top

.PHONY: eth eth-planted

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

# ============================================================================
# Bin ring equivalence
# ============================================================================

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
