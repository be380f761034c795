# ============================================================================
# Makefile  Implementation flow, lint and tests
# ============================================================================

# Every stage runs through flow/stage.py, which skips it only when the hash of
# its inputs, options and tool versions is unchanged. File dates play no part,
# so the stage targets are phony.

BUILD   ?= build
SPEED   ?= 8
SEED    ?= 1
UNIT    ?= engine
OOC_MHZ ?= 106.7

PYTHON  := python3
STAGE   := $(PYTHON) flow/stage.py

RTL     := $(sort $(wildcard rtl/*.v))
INCLUDE := $(sort $(wildcard rtl/gen/*))
CELLS   := $(sort $(wildcard sim/ecp5/*.v))
LPF     := constraints/dtbx.lpf
REPORTS := $(BUILD)/reports

DEVICE  := --85k --package CABGA554

.PHONY: all synth pnr bit pack ooc lint test release clean

all: bit

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/dtbx_top.json

synth:
	@mkdir -p $(SYNTH_DIR) $(REPORTS)
	@$(STAGE) synth --stamp $(SYNTH_DIR)/stamp.json \
	    --tool yosys python3 \
	    --input $(RTL) $(INCLUDE) flow/synth.tcl flow/utilization.py flow/carry_tails.py \
	    --option top=dtbx_top \
	    --output $(NETLIST) $(REPORTS)/utilization.txt \
	    --run "SYNTH_TOP=dtbx_top SYNTH_JSON=$(NETLIST) SYNTH_REPORT=$(REPORTS)/synth_stat.txt \
	           yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl && \
	           $(PYTHON) flow/carry_tails.py $(NETLIST) --output $(NETLIST) > $(SYNTH_DIR)/carry_tails.txt && \
	           $(PYTHON) flow/utilization.py $(NETLIST) --output $(REPORTS)/utilization.txt"

# ----------------------------------------------------------------------------
# Packing only, used by CI
# ----------------------------------------------------------------------------

PACK_DIR := $(BUILD)/pack

pack: synth
	@mkdir -p $(PACK_DIR)
	@$(STAGE) pack --stamp $(PACK_DIR)/stamp.json \
	    --tool nextpnr-ecp5 python3 \
	    --input $(NETLIST) $(LPF) flow/check_pnr.py flow/clock_table.py doc/clocks.rst \
	    --option "$(DEVICE) --speed $(SPEED)" \
	    --output $(PACK_DIR)/summary.txt \
	    --run "nextpnr-ecp5 -q $(DEVICE) --speed $(SPEED) --json $(NETLIST) --lpf $(LPF) \
	           --pack-only --log $(PACK_DIR)/nextpnr.log && \
	           $(PYTHON) flow/check_pnr.py --log $(PACK_DIR)/nextpnr.log --lpf $(LPF) \
	           --summary $(PACK_DIR)/summary.txt"

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

# Seed 1 is the committed seed. The engines' block RAMs have fixed sites
# (flow/floorplan_brams.py), because the placer scattered each engine's tables
# over a whole row without them.
RUN_DIR   := $(BUILD)/pnr/speed$(SPEED)_seed$(SEED)
CONFIG    := $(RUN_DIR)/dtbx_top.config
FLOORPLAN ?= flow/floorplan_brams.py

# A timing failure still leaves the log and report, so the summary is written
# before the stage fails. router2 is used because router1 stalled with over
# 100,000 arcs unrouted on placements of this design that router2 legalizes in
# a few minutes.
pnr: synth
	@mkdir -p $(RUN_DIR) $(REPORTS)
	@$(STAGE) pnr --stamp $(RUN_DIR)/stamp.json \
	    --tool nextpnr-ecp5 python3 \
	    --input $(NETLIST) $(LPF) $(FLOORPLAN) flow/check_pnr.py flow/clock_table.py doc/clocks.rst flow/placement_picture.py \
	    --option "$(DEVICE) --speed $(SPEED) --seed $(SEED) --placer static --router router2" \
	    --output $(CONFIG) $(RUN_DIR)/report.json $(RUN_DIR)/timing.txt $(RUN_DIR)/placement.png \
	    --run "nextpnr-ecp5 -q $(DEVICE) --speed $(SPEED) --seed $(SEED) --placer static --router router2 \
	           $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	           --json $(NETLIST) --lpf $(LPF) --textcfg $(CONFIG) --write $(RUN_DIR)/routed.json \
	           --report $(RUN_DIR)/report.json --log $(RUN_DIR)/nextpnr.log; status=\$$?; \
	           $(PYTHON) flow/placement_picture.py $(RUN_DIR)/routed.json --png $(RUN_DIR)/placement.png \
	           --legend $(RUN_DIR)/placement.txt; \
	           $(PYTHON) flow/check_pnr.py --log $(RUN_DIR)/nextpnr.log --lpf $(LPF) \
	           --report $(RUN_DIR)/report.json --fit --summary $(RUN_DIR)/timing.txt; checked=\$$?; \
	           cp $(RUN_DIR)/timing.txt $(REPORTS)/timing_speed$(SPEED)_seed$(SEED).txt; \
	           test \$$status -eq 0 -a \$$checked -eq 0"

# ----------------------------------------------------------------------------
# Bitstream
# ----------------------------------------------------------------------------

BITSTREAM := $(RUN_DIR)/dtbx_top.bit

bit: pnr
	@$(STAGE) bit --stamp $(RUN_DIR)/bit_stamp.json \
	    --tool ecppack \
	    --input $(CONFIG) \
	    --output $(BITSTREAM) \
	    --run "ecppack --compress --input $(CONFIG) --bit $(BITSTREAM)"

# ----------------------------------------------------------------------------
# One unit out of context
# ----------------------------------------------------------------------------

OOC_DIR := $(BUILD)/ooc/$(UNIT)_speed$(SPEED)_seed$(SEED)

ooc:
	@mkdir -p $(OOC_DIR)
	@$(STAGE) ooc-$(UNIT) --stamp $(OOC_DIR)/stamp.json \
	    --tool yosys nextpnr-ecp5 python3 \
	    --input $(RTL) $(INCLUDE) flow/synth.tcl flow/carry_tails.py flow/ooc_clocks.py flow/ooc_summary.py \
	    --option "unit=$(UNIT) $(DEVICE) --speed $(SPEED) --seed $(SEED) mhz=$(OOC_MHZ)" \
	    --output $(OOC_DIR)/summary.txt \
	    --run "SYNTH_TOP=$(UNIT) SYNTH_JSON=$(OOC_DIR)/$(UNIT).json SYNTH_REPORT=$(OOC_DIR)/synth_stat.txt \
	           yosys -q -l $(OOC_DIR)/yosys.log -c flow/synth.tcl && \
	           $(PYTHON) flow/carry_tails.py $(OOC_DIR)/$(UNIT).json --output $(OOC_DIR)/$(UNIT).json \
	           > $(OOC_DIR)/carry_tails.txt && \
	           OOC_MHZ=$(OOC_MHZ) nextpnr-ecp5 -q $(DEVICE) --speed $(SPEED) --seed $(SEED) \
	           --placer static --out-of-context --pre-pack flow/ooc_clocks.py \
	           --json $(OOC_DIR)/$(UNIT).json --report $(OOC_DIR)/report.json \
	           --log $(OOC_DIR)/nextpnr.log; status=\$$?; \
	           $(PYTHON) flow/ooc_summary.py --unit $(UNIT) --report $(OOC_DIR)/report.json \
	           --log $(OOC_DIR)/nextpnr.log --mhz $(OOC_MHZ) --summary $(OOC_DIR)/summary.txt; checked=\$$?; \
	           test \$$status -eq 0 -a \$$checked -eq 0"

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module dtbx_top \
	    -Irtl -Irtl/gen flow/lint.vlt $(CELLS) $(RTL)

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

test:
	$(PYTHON) tests/run.py

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# Every full-size result from a clean checkout: seeds 1 to 4 on both speed
# grades, the bitstream of the committed seed on both, and the reports. All
# runs go on after a failure, and flow/release.py decides at the end.
RELEASE_SPEEDS := 8 7
RELEASE_SEEDS  := 1 2 3 4
RELEASE_RUNS   := $(foreach speed,$(RELEASE_SPEEDS),$(foreach seed,$(RELEASE_SEEDS),run-$(speed)-$(seed)))

.PHONY: release-clean $(RELEASE_RUNS)

release-clean:
	@git rev-parse --verify --quiet HEAD > /dev/null || \
	    { echo "release: not in a git checkout with a commit"; exit 1; }
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	    { echo "release: the checkout has uncommitted changes"; exit 1; }

$(RELEASE_RUNS): release-clean synth
	-@$(MAKE) --no-print-directory bit BUILD=$(BUILD) \
	    SPEED=$(word 2,$(subst -, ,$@)) SEED=$(word 3,$(subst -, ,$@))

release: release-clean synth $(RELEASE_RUNS)
	$(PYTHON) flow/release.py --build $(BUILD) --speeds $(RELEASE_SPEEDS) \
	    --seeds $(RELEASE_SEEDS) --committed $(SEED) --output $(REPORTS)/release.txt

clean:
	rm -rf $(SYNTH_DIR) $(PACK_DIR) $(BUILD)/pnr $(BUILD)/ooc $(REPORTS)
