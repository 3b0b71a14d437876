# ----------------------------------------------------------------------------
# Makefile                  Build, layout and checks of the waveform separator
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

# ============================================================================
# Inputs and folders
# ============================================================================

RTL_FILES      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC       := constraints/wfp_func.sdc
SIGNOFF        := signoff/wfp.toml

SYNTH_DIR      := build/synth
LAYOUT_DIR     := build/layout
EQ_DIR         := build/eq
LATENCY_DIR    := build/lane_latency

NETLIST        := $(SYNTH_DIR)/wfp.v
PLACED_DB      := $(LAYOUT_DIR)/placed.odb
PLACED_DEF     := $(LAYOUT_DIR)/placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
FINAL_DB       := $(LAYOUT_DIR)/final.odb
FINAL_GDS      := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST  := $(LAYOUT_DIR)/final.v

# Checks that CI runs on the sources
SOURCE_CHECKS  := lock,design,bench,mutants

.PHONY: all synth place floorplan_check gray_bus lane_latency eq early bench ci signoff handoff clean layout_stages
all: ci

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FUNC) design.json tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(SDC_FUNC),$(RTL_FILES))
	cat $(SYNTH_DIR)/results.txt

# ============================================================================
# Layout through placement
# ============================================================================

place: $(PLACED_DB)

# The flow's own make decides which stages its scripts have made stale
$(PLACED_DB): $(NETLIST) layout_stages
	$(MAKE) -f flow/flow.mk place NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)

layout_stages:

$(PLACED_NETLIST): $(PLACED_DB)
	$(call layout_netlist,$(PLACED_DB),$(PLACED_NETLIST))

# ============================================================================
# Checks
# ============================================================================

# Floorplan, scan and supply rules of the placed layout
floorplan_check: $(PLACED_DB)
	$(MAKE) -f flow/flow.mk check_floorplan NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)

# Delay and spread of the Gray pointer buses, with estimated wires
gray_bus: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(PNR) checks/gray_bus.tcl

# Cycles from the last lane's marker to its raw write, on the placed netlist
lane_latency: $(PLACED_NETLIST)
	python3 tests/lane_latency.py prepare --out $(LATENCY_DIR) --netlist $(PLACED_NETLIST)
	$(call simulate,$(LATENCY_DIR)/files.f,lane_latency_tb,1) > $(LATENCY_DIR)/simulation.log 2>&1 \
	  || (tail -20 $(LATENCY_DIR)/simulation.log; exit 1)
	python3 tests/lane_latency.py judge $(LATENCY_DIR)/simulation.log

# The placed netlist, scan held off, against the RTL
eq: $(PLACED_NETLIST)
	$(call prove_equal,$(EQ_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(PLACED_NETLIST),$(RTL_FILES))

# Constraints and taps of the placed layout in every mode and corner
early: $(PLACED_DB)
	signoff run -j $(THREADS) $(SIGNOFF) --early $(PLACED_DEF)

bench:
	signoff run -j $(THREADS) $(SIGNOFF) --only $(SOURCE_CHECKS)

ci: bench place floorplan_check gray_bus lane_latency eq early

# ============================================================================
# Sign-off
# ============================================================================

# Every check runs, so that one failure does not hide the others
signoff: $(NETLIST)
	$(MAKE) -f flow/flow.mk final NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)
	$(call layout_netlist,$(FINAL_DB),$(FINAL_NETLIST))
	python3 tests/lane_latency.py prepare --out $(LATENCY_DIR) --netlist $(FINAL_NETLIST)
	status=0; \
	signoff run -j $(THREADS) $(SIGNOFF) || status=1; \
	CHECK_DB=$(FINAL_DB) $(PNR) checks/gray_bus.tcl || status=1; \
	CHECK_DB=$(FINAL_DB) $(PNR) checks/clock_tree.tcl || status=1; \
	python3 checks/top_metal2.py $(FINAL_GDS) || status=1; \
	$(call simulate,$(LATENCY_DIR)/files.f,lane_latency_tb,1) > $(LATENCY_DIR)/simulation.log 2>&1 \
	  && python3 tests/lane_latency.py judge $(LATENCY_DIR)/simulation.log || status=1; \
	exit $$status

# GDS, LEF, Liberty, netlist, SPEF and SDC for the chip
handoff: $(NETLIST)
	$(MAKE) -f flow/flow.mk handoff NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(LATENCY_DIR)
