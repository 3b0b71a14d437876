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
FINAL_DEF      := $(LAYOUT_DIR)/final/wfp.def
FINAL_GDS      := $(LAYOUT_DIR)/final/wfp.gds
FINAL_NETLIST  := $(LAYOUT_DIR)/final.v

# Checks that CI runs on the sources; coverage from the RTL freeze on
SOURCE_CHECKS  := lock,design,bench,coverage,mutants

.PHONY: all synth place floorplan_check gray_bus lane_latency eq early bench lane_fifo ci signoff handoff clean layout_stages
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

# Lane FIFO alone at the worst pointer lag, against its overflow threshold
lane_fifo:
	$(MAKE) -f tests/lane_fifo.mk lane_fifo

ci: bench lane_fifo place floorplan_check gray_bus lane_latency eq early eco1_bench eco1_drop_total

# ============================================================================
# Sign-off
# ============================================================================

# Release 1.0 and then functional ECO 1 on its database. Every check runs,
# so that one failure does not hide the others.
signoff: $(NETLIST)
	$(MAKE) -f flow/flow.mk final gds NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)
	python3 flow/power_sources.py $(FINAL_DEF) signoff/wfp_power.toml
	$(call layout_netlist,$(FINAL_DB),$(FINAL_NETLIST))
	$(MAKE) eco1_synth eco1_layout
	status=0; \
	signoff run -j $(THREADS) --record $(SIGNOFF) || status=1; \
	$(MAKE) -k own_checks || status=1; \
	$(MAKE) eco1_signoff || status=1; \
	exit $$status

# ============================================================================
# The project's own checks of the final layout
# ============================================================================

CHECK_DIR      := build/checks
SIGNOFF_NAME   := wfp
CHAIN_LIST     := $(LAYOUT_DIR)/scan_chains.txt
RTL_BENCH      := tb/wfp_lane_driver.sv tb/wfp_ring_agent.sv tb/wfp_record_monitor.sv tb/wfp_tb.sv

.PHONY: own_checks clock_tree gray_bus_final top_metal2 scan_shift xcheck lane_latency_final correlation
own_checks: clock_tree gray_bus_final top_metal2 scan_shift xcheck xcheck_netlist lane_latency_final correlation

# The flow's timing of the final layout against sign-off's, endpoint by endpoint
correlation:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) CORRELATION_OUT=$(CHECK_DIR)/correlation.tsv $(PNR) flow/correlation.tcl \
	  > $(CHECK_DIR)/correlation.log 2>&1 || { tail -5 $(CHECK_DIR)/correlation.log; exit 1; }
	python3 flow/correlation.py $(CHECK_DIR)/correlation.tsv build/signoff/$(SIGNOFF_NAME) > $(CHECK_DIR)/correlation.rpt; \
	  status=$$?; cat $(CHECK_DIR)/correlation.rpt; exit $$status

# Insertion, skew and port-register window of every clock, both modes and corners
clock_tree:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) $(PNR) checks/clock_tree.tcl > $(CHECK_DIR)/clock_tree.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) clock_tree" $(CHECK_DIR)/clock_tree.log \
	  || { echo "FAIL clock_tree: no verdict in $(CHECK_DIR)/clock_tree.log"; exit 1; }; exit $$status

# Gray pointer buses on extracted wires
gray_bus_final:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) $(PNR) checks/gray_bus.tcl > $(CHECK_DIR)/gray_bus.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL) gray_bus" $(CHECK_DIR)/gray_bus.log \
	  || { echo "FAIL gray_bus: no verdict in $(CHECK_DIR)/gray_bus.log"; exit 1; }; exit $$status

# Nothing drawn on TopMetal2, and the kit's TM2.bR spacing
top_metal2:
	$(PYTHON_EXE) checks/top_metal2.py $(FINAL_GDS)

# Every chain shifts through on the final netlist
scan_shift:
	@mkdir -p $(CHECK_DIR)
	SIM_CMD='$(SCAN_SIM)' python3 checks/scan_shift.py --netlist $(FINAL_NETLIST) \
	  --chains $(CHAIN_LIST) --work $(CHECK_DIR)/scan_shift

# No control output unknown after reset, in four states
XCHECK_NETLIST ?= $(FINAL_NETLIST)
XCHECK_DIR      = $(CHECK_DIR)/xcheck_netlist
XCHECK_ARGS     = +test=xcheck +period_ns=8.695

# The bench's verdict line, which a bad exit of the simulator overrules
# $(call xcheck_verdict,LOG)
xcheck_verdict  = status=$$?; verdict=$$(grep -E '^(PASS|FAIL) xcheck' $(1) | tail -1); \
                  [ -n "$$verdict" ] || verdict="FAIL xcheck: no verdict in $(1)"; \
                  [ $$status -eq 0 ] || [ "$${verdict%% *}" = FAIL ] \
                  || verdict="FAIL xcheck: simulator exit $$status in $(1)"; \
                  [ "$${verdict%% *}" = PASS ] || grep -m 5 -E 'ERROR|error:' $(1) || tail -5 $(1); \
                  echo "$$verdict"; [ "$${verdict%% *}" = PASS ]

xcheck:
	@mkdir -p $(CHECK_DIR)
	$(call four_state,xcheck_tb,$(RTL_FILES) $(RTL_BENCH) tests/xcheck_tb.sv,$(XCHECK_ARGS)) \
	  > $(CHECK_DIR)/xcheck.log 2>&1; $(call xcheck_verdict,$(CHECK_DIR)/xcheck.log)

# The same bench on a netlist of the layout, with the kit's cell and memory
# models, scan_en and test_mode held low
.PHONY: xcheck_netlist
xcheck_netlist:
	@mkdir -p $(XCHECK_DIR)
	@test -s "$(XCHECK_NETLIST)" || { echo "FAIL xcheck: no netlist at $(XCHECK_NETLIST)"; exit 1; }
	@echo "netlist $(abspath $(XCHECK_NETLIST)) sha256 $$(sha256sum < $(XCHECK_NETLIST) | cut -c 1-64)" \
	  | tee $(XCHECK_DIR)/xcheck.log
	$(call four_state,xcheck_tb,$(XCHECK_NETLIST) $(RTL_BENCH) tests/xcheck_tb.sv,$(XCHECK_ARGS) \
	  +design=$(abspath $(XCHECK_NETLIST))) >> $(XCHECK_DIR)/xcheck.log 2>&1; \
	  $(call xcheck_verdict,$(XCHECK_DIR)/xcheck.log)

# Cycles from the last lane's marker to its raw write, on the final netlist
lane_latency_final:
	python3 tests/lane_latency.py prepare --out $(LATENCY_DIR)/final --netlist $(FINAL_NETLIST)
	$(call simulate,$(LATENCY_DIR)/final/files.f,lane_latency_tb,1) > $(LATENCY_DIR)/final/simulation.log 2>&1 \
	  || (tail -20 $(LATENCY_DIR)/final/simulation.log; exit 1)
	python3 tests/lane_latency.py judge $(LATENCY_DIR)/final/simulation.log

# Hand-over folder of the final layout, with its views and reports. Nothing
# is rebuilt, so the folder holds the layout that sign-off judged.
handoff:
	$(MAKE) -f flow/handoff.mk handoff RESULTS_DIR=$(LAYOUT_DIR)


# ============================================================================
# Functional ECO 1 on release 1.0: a refused shot is counted once
# ============================================================================

# The RTL, model and testbench changes are patches, applied to a copy of the
# tree. Release 1.0's database stays as make builds it, and the ECO edits a
# copy of its final database by script.
ECO1_PATCHES   := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_DIR       := build/eco1
ECO1_COPY      := $(ECO1_DIR)/src
ECO1_DESIGN    := $(ECO1_DIR)/design.json
ECO1_SIGNOFF   := signoff/wfp_eco1.toml
ECO1_SYNTH_DIR := $(ECO1_DIR)/synth
ECO1_NETLIST   := $(ECO1_SYNTH_DIR)/wfp.v
ECO1_LAYOUT    := $(ECO1_DIR)/layout
ECO1_FINAL_DB  := $(ECO1_LAYOUT)/final.odb
ECO1_FINAL_GDS := $(ECO1_LAYOUT)/final/wfp.gds
ECO1_FINAL_NETLIST := $(ECO1_LAYOUT)/final.v
ECO1_RTL_FILES := $(addprefix $(ECO1_COPY)/,$(RTL_FILES))
ECO1_BENCH     := $(addprefix $(ECO1_COPY)/,$(RTL_BENCH))

# The own checks of the final layout, run again on the ECO's layout
ECO1_CHECKS    := LAYOUT_DIR=$(ECO1_LAYOUT) CHECK_DIR=$(ECO1_DIR)/checks \
                  LATENCY_DIR=$(ECO1_DIR)/lane_latency SIGNOFF_NAME=wfp_eco1 \
                  RTL_FILES="$(ECO1_RTL_FILES)" RTL_BENCH="$(ECO1_BENCH)"

.PHONY: eco1_copy eco1_synth eco1_layout eco1_bench eco1_drop_total eco1_eq eco1_signoff eco1_handoff

eco1_copy: $(ECO1_DESIGN)

ECO1_SOURCES   := $(shell git ls-files rtl tb tests model) design.json

$(ECO1_DESIGN): $(ECO1_PATCHES) flow/eco_copy.py $(ECO1_SOURCES)
	python3 flow/eco_copy.py --copy $(ECO1_COPY) --design $@ $(ECO1_PATCHES)

# The patched RTL, synthesized with the release's settings, is the netlist
# that sign-off proves the ECO's layout against
eco1_synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_DESIGN) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(ECO1_SYNTH_DIR)
	$(call synthesize,$(ECO1_SYNTH_DIR),$(SDC_FUNC),$(ECO1_RTL_FILES))
	cat $(ECO1_SYNTH_DIR)/results.txt

# Logic ECO on a copy of release 1.0's final database, then the release's
# repair at sign-off's corners, finish and GDS
eco1_layout: $(ECO1_FINAL_NETLIST)

$(ECO1_LAYOUT)/start.odb: $(FINAL_DB)
	@mkdir -p $(ECO1_LAYOUT)
	cp $< $@
	cp $(CHAIN_LIST) $(ECO1_LAYOUT)/scan_chains.txt

# The edit writes the database that the release's ECO stage reads. Its later
# stages are removed with it, since the flow's make is told never to remake
# the edited database from a clock tree stage that this folder lacks.
$(ECO1_LAYOUT)/routed.odb: $(ECO1_LAYOUT)/start.odb flow/drop_count_eco.tcl
	@mkdir -p $(ECO1_LAYOUT)/logs
	rm -f $(ECO1_LAYOUT)/eco.odb $(ECO1_LAYOUT)/final.odb
	SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=constraints/wfp_shift.sdc RESULTS_DIR=$(ECO1_LAYOUT) \
	  REPORTS_DIR=$(ECO1_LAYOUT)/reports $(PNR) flow/drop_count_eco.tcl \
	  > $(ECO1_LAYOUT)/logs/drop_count_eco.log 2>&1 || (tail -20 $(ECO1_LAYOUT)/logs/drop_count_eco.log; exit 1)
	@sed -n '/^cells added/,/^router markers/p' $(ECO1_LAYOUT)/reports/drop_count_eco.rpt

$(ECO1_FINAL_DB): $(ECO1_LAYOUT)/routed.odb
	$(MAKE) -f flow/back.mk final gds RESULTS_DIR=$(ECO1_LAYOUT) -o $(ECO1_LAYOUT)/cts.odb \
	  -o $(ECO1_LAYOUT)/routed.odb
	python3 flow/def_changes.py $(FINAL_DEF) $(ECO1_LAYOUT)/final/wfp.def > $(ECO1_LAYOUT)/reports/eco_changes.rpt
	@grep -E "^(cells|nets) " $(ECO1_LAYOUT)/reports/eco_changes.rpt

$(ECO1_FINAL_NETLIST): $(ECO1_FINAL_DB)
	$(call layout_netlist,$(ECO1_FINAL_DB),$@)

# The patched copy's sources and bench, as CI runs them
eco1_bench: $(ECO1_DESIGN)
	signoff run -j $(THREADS) $(ECO1_SIGNOFF) --only lock,design,bench,mutants --out $(ECO1_DIR)/signoff_bench

# drop_total up to its saturation at 65,535, which takes some 65,000 drops and
# so runs outside the sign-off bench
eco1_drop_total: $(ECO1_DESIGN)
	@mkdir -p $(ECO1_DIR)/drop_total
	$(call four_state,drop_total_tb,$(ECO1_RTL_FILES) $(ECO1_COPY)/tests/drop_total_tb.sv,) \
	  > $(ECO1_DIR)/drop_total/simulation.log 2>&1; status=$$?; \
	  grep -E "^DROP TOTAL (PASS|FAIL)" $(ECO1_DIR)/drop_total/simulation.log \
	  || { tail -5 $(ECO1_DIR)/drop_total/simulation.log; echo "DROP TOTAL FAIL: no verdict"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -q "^DROP TOTAL PASS" $(ECO1_DIR)/drop_total/simulation.log

# Hand-over folder of the ECO's layout, whose pin table must equal release
# 1.0's in the integration notes
eco1_handoff:
	$(MAKE) -f flow/handoff.mk handoff RESULTS_DIR=$(ECO1_LAYOUT) SIGNOFF_REPORT=build/signoff/wfp_eco1/report.json \
	  CROSSING_CONFIG=$(ECO1_SIGNOFF) PIN_DOC= PIN_REFERENCE=doc/integration/pins.rst

# The ECO's final netlist against the patched RTL, by the equivalence
# checker, beside sign-off's own proofs
eco1_eq: $(ECO1_NETLIST) $(ECO1_FINAL_NETLIST)
	$(call prove_equal,$(ECO1_DIR)/eq,$(ECO1_NETLIST),$(ECO1_SYNTH_DIR)/stages,$(ECO1_FINAL_NETLIST),$(ECO1_RTL_FILES))

# Sign-off of the ECO's layout and the own checks on it, after release 1.0's
eco1_signoff: $(ECO1_NETLIST) $(ECO1_FINAL_NETLIST)
	status=0; \
	signoff run -j $(THREADS) --record $(ECO1_SIGNOFF) || status=1; \
	$(MAKE) -k own_checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) eco1_eq || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(LATENCY_DIR)
