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
# The speed grade whose period the layout is closed at: 125 (8.0 ns, release
# 2.0) or 115 (8.695 ns). Its functional constraints set the core period and
# read the common ones.
GRADE          ?= 125
SDC_FUNC       := constraints/grade$(GRADE)_func.sdc constraints/wfp_func.sdc
export GRADE

# $(call grade_period,GRADE): the core period that the grade's constraints set
grade_period    = $(shell sed -n 's/^set ::wfp_core_period_ns *//p' constraints/grade$(1)_func.sdc)
SIGNOFF        := signoff/wfp.toml

SYNTH_DIR      := build/synth

# Release 2.1 and the clone of it that release 2.2 is built like and proved
# against
RELEASE21_COMMIT := 307a8f5
SINCE21_DIR      := build/since21
SINCE21_SOURCE   := $(SINCE21_DIR)/src/design.json
SINCE21_NETLIST  := $(SINCE21_DIR)/synth/wfp.v
SINCE21_DESIGN   := $(SINCE21_DIR)/design.json
SINCE21_CHOICES  := $(SINCE21_DIR)/like/choices.txt
# Mends of the function made since release 2.1, which the proofs against it
# apply to its RTL
RELEASE21_MENDS  := eco/release21_deskew.patch
SINCE21_MENDED   := $(SINCE21_DIR)/mended
SINCE21_GOLDEN   := $(SINCE21_MENDED)/synth/wfp.v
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

# The 125 MHz grade's sign-off reads the design description with its own core
# period, which its bench runs at
SIGNOFF125     := signoff/wfp125.toml
DESIGN125      := build/grade125/design.json

$(DESIGN125): design.json flow/grade_design.py constraints/grade125_func.sdc
	@mkdir -p $(dir $@)
	python3 flow/grade_design.py --period-ns $(call grade_period,125) \
	  --sdc constraints/grade125_func.sdc constraints/wfp_func.sdc -- design.json $@

.PHONY: all synth place floorplan_check gray_bus lane_latency eq early bench lane_fifo ci signoff handoff clean layout_stages
all: ci

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

# Operators are built as release 2.1's synthesis built them, so that the
# layout's proof against release 2.1's netlist compares like-built
# multipliers (make since21)
$(NETLIST): $(RTL_FILES) $(SDC_FUNC) design.json tools/synth.tcl $(SINCE21_CHOICES)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_LIKE=$(SINCE21_CHOICES) $(call synthesize,$(SYNTH_DIR),"$(SDC_FUNC)",$(RTL_FILES))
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

# Outline and pins of the placed layout against release 1.1's
.PHONY: placed_pins
placed_pins: $(PLACED_DB)
	$(MAKE) pin_check PIN_DEF=$(PLACED_DEF)

# Delay and spread of the Gray pointer buses, with estimated wires
gray_bus: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(PNR) checks/gray_bus.tcl

# Core cycles from the last lane's marker at its port to the aligned word
# $(call lane_latency_check,NETLIST,WORK_DIR,PREPARE_OPTIONS)
lane_latency_check = python3 tests/lane_latency.py prepare --out $(2) --netlist $(1) \
                       --period-ns $(call grade_period,$(GRADE)) $(3) \
                     && { $(call simulate,$(2)/files.f,lane_latency_tb,1) > $(2)/simulation.log 2>&1 \
                          || { tail -20 $(2)/simulation.log; \
                               echo "FAIL lane_latency: cannot run, simulator exit in $(2)/simulation.log"; exit 1; }; } \
                     && python3 tests/lane_latency.py judge $(2)/simulation.log --netlist $(1) \
                          --report $(2)/lane_latency.rpt

# On the placed netlist
lane_latency: $(PLACED_NETLIST)
	$(call lane_latency_check,$(PLACED_NETLIST),$(LATENCY_DIR))

# The check on a bad input, which must exit non-zero: the placed netlist
# behind 6 lane cycles of delay at its ports, counted from the drivers'
# sampling edge, so that the figure exceeds the limit
LATENCY_BAD_DIR    = $(LATENCY_DIR)/bad
LATENCY_BAD_DELAY := 6

.PHONY: lane_latency_delayed lane_latency_bad
lane_latency_delayed: $(PLACED_NETLIST)
	$(call lane_latency_check,$(PLACED_NETLIST),$(LATENCY_BAD_DIR)/delayed,--port-delay $(LATENCY_BAD_DELAY))

# Each bad input must fail the check for its own reason: the delayed ports on
# the limit, a copy of the good log with one shot's figure garbled on an
# unparsed line, and one cut before its count line on the missing count
lane_latency_bad: lane_latency
	@rm -rf $(LATENCY_BAD_DIR) && mkdir -p $(LATENCY_BAD_DIR)
	@sed '/^LATENCY shot 3 /s/ aligned \([0-9]*\)$$/ aligned \1x/' $(LATENCY_DIR)/simulation.log \
	  > $(LATENCY_BAD_DIR)/garbled.log
	@sed '/^LATENCY measured/,$$d' $(LATENCY_DIR)/simulation.log > $(LATENCY_BAD_DIR)/cut.log
	@status=0; \
	for case in delayed:"over the limit" garbled:"unparsed line" cut:"no count of measured shots"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if [ $$name = delayed ]; then \
	    $(MAKE) --no-print-directory lane_latency_delayed > $(LATENCY_BAD_DIR)/$$name.out 2>&1; \
	  else \
	    python3 tests/lane_latency.py judge $(LATENCY_BAD_DIR)/$$name.log > $(LATENCY_BAD_DIR)/$$name.out 2>&1; \
	  fi; \
	  exit_code=$$?; \
	  verdict=$$(grep -E "^(PASS|FAIL) lane_latency" $(LATENCY_BAD_DIR)/$$name.out | tail -1); \
	  seen=$$(grep -m 1 -F "$$reason" $(LATENCY_BAD_DIR)/$$name.out); \
	  echo "$$name: exit $$exit_code, $${seen:-no line with \"$$reason\"}"; \
	  echo "$$name: $${verdict:-no verdict in $(LATENCY_BAD_DIR)/$$name.out}"; \
	  case "$$verdict" in "FAIL lane_latency: cannot run"*) status=1;; FAIL*) ;; *) status=1;; esac; \
	  [ $$exit_code -ne 0 ] && [ -n "$$seen" ] || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS lane_latency_bad: every bad input fails the lane latency check"; \
	else echo "FAIL lane_latency_bad: a bad input did not fail the lane latency check for its reason"; fi; \
	exit $$status

# The placed netlist, scan held off, against the RTL
eq: $(PLACED_NETLIST)
	$(call prove_equal,$(EQ_DIR),$(NETLIST),$(SYNTH_DIR)/stages,$(PLACED_NETLIST),$(RTL_FILES))

# Flip-flops behind each clock gate of the synthesized netlist, by unit; a
# gate that serves fewer than 8 fails. GATE_DOC names a copy for the
# specification.
GATE_DOC       ?=
.PHONY: gate_table
gate_table: $(NETLIST)
	@mkdir -p build/checks
	python3 flow/gate_table.py $(NETLIST) --rst build/checks/gate_table.rst > build/checks/gate_table.txt; \
	  status=$$?; grep -v "^GATE " build/checks/gate_table.txt; exit $$status
	$(if $(GATE_DOC),cp build/checks/gate_table.rst $(GATE_DOC))

# Each clock-gated unit against release 2.1's, one proof a unit
GATED_UNITS    := echo_fitter reg_bank shot_sequencer depth_unit surface_finder record_out shot_writer lane_deskew
.PHONY: unit_eq
unit_eq:
	@mkdir -p $(EQ_DIR)/units
	@status=0; for unit in $(GATED_UNITS); do \
	  $(call prove_unit,$$unit,$(EQ_DIR)/units/$$unit) > $(EQ_DIR)/units/$$unit.log 2>&1; \
	  verdict=$$(grep -E "^(PASS|FAIL) unit_equivalence" $(EQ_DIR)/units/$$unit.log); \
	  [ -n "$$verdict" ] || verdict="FAIL unit_equivalence $$unit: no verdict in $(EQ_DIR)/units/$$unit.log"; \
	  echo "$$verdict"; [ "$${verdict%% *}" = PASS ] || status=1; \
	done; exit $$status

# Constraints and taps of the placed layout in every mode and corner
early: $(PLACED_DB) $(DESIGN125)
	signoff run -j $(THREADS) $(SIGNOFF125) --early $(PLACED_DEF) --out build/signoff/early125

# Source checks of both grades: the bench runs at each grade's core period,
# and coverage and mutants at the layout's
bench: $(DESIGN125)
	signoff run -j $(THREADS) $(SIGNOFF125) --only $(SOURCE_CHECKS) --out build/signoff/bench125
	signoff run -j $(THREADS) $(SIGNOFF) --only lock,design,bench --out build/signoff/bench115

# Lane FIFO alone at the worst pointer lag, against its overflow threshold
lane_fifo:
	$(MAKE) -f tests/lane_fifo.mk lane_fifo

ci: bench unit_eq gate_table lane_fifo drop_total place floorplan_check placed_pins gray_bus lane_latency \
    scan_capture_ci eq early part_bench

# ============================================================================
# Sign-off
# ============================================================================

# One layout, closed at the 125 MHz grade's period, signed off under both
# grades with the own checks at each grade's period. Every check runs, so
# that one failure does not hide the others.
GRADE_CHECKS    = GRADE=$(1) SIGNOFF_NAME=$(2) CHECK_DIR=build/checks/$(2) \
                  LATENCY_DIR=$(LATENCY_DIR)/$(2)

signoff: $(NETLIST) $(DESIGN125)
	$(MAKE) -f flow/flow.mk final gds NETLIST=$(NETLIST) RESULTS_DIR=$(LAYOUT_DIR)
	python3 flow/power_sources.py $(FINAL_DEF) signoff/wfp_power.toml
	$(call layout_netlist,$(FINAL_DB),$(FINAL_NETLIST))
	status=0; \
	signoff run -j $(THREADS) --record $(SIGNOFF125) || status=1; \
	$(MAKE) -k own_checks $(call GRADE_CHECKS,125,wfp125) || status=1; \
	signoff run -j $(THREADS) --record $(SIGNOFF) || status=1; \
	$(MAKE) -k own_checks $(call GRADE_CHECKS,115,wfp) || status=1; \
	$(MAKE) part_signoff || status=1; \
	exit $$status

# ============================================================================
# The project's own checks of the final layout
# ============================================================================

CHECK_DIR      := build/checks
SIGNOFF_NAME   := wfp
CHAIN_LIST     := $(LAYOUT_DIR)/scan_chains.txt
RTL_BENCH      := tb/wfp_lane_driver.sv tb/wfp_ring_agent.sv tb/wfp_record_monitor.sv tb/wfp_tb.sv

.PHONY: own_checks clock_tree gray_bus_final top_metal2 scan_shift xcheck lane_latency_final correlation pin_check
own_checks: clock_tree gray_bus_final top_metal2 scan_shift scan_capture xcheck xcheck_netlist lane_latency_final \
            correlation pin_check

# The outline and every pin stay where release 1.1 has them: the pin table of
# a layout must equal the one in the integration notes
PIN_DEF        ?= $(FINAL_DEF)
pin_check:
	@mkdir -p $(CHECK_DIR)
	python3 flow/pin_table.py $(PIN_DEF) --out $(CHECK_DIR)/pins.rst
	@cmp -s $(CHECK_DIR)/pins.rst doc/integration/pins.rst \
	  && echo "PASS pin_check: pin table of $(PIN_DEF) equals doc/integration/pins.rst" \
	  || { diff $(CHECK_DIR)/pins.rst doc/integration/pins.rst | head -20; \
	       echo "FAIL pin_check: pin table of $(PIN_DEF) differs from doc/integration/pins.rst"; exit 1; }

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

# Every flop takes its next state in one capture: random states loaded
# through the chains, one test clock pulse with scan_en low, then unloaded and
# held against the RTL from the same states. A reset pulse follows as one
# more pattern.
CAPTURE_PATTERNS    ?= 64
CAPTURE_COMPLEMENTS ?=
# The coefficient broadcast reads past the kernel's end when step_d2 is loaded
# above 23, which the design never reaches, and the RTL gives X there
CAPTURE_UNDEFINED   := u_deconv.coefficient

# $(call capture_check,NETLIST,CHAIN_LIST,PATTERNS,WORK_DIR)
capture_check   = SIM_CMD='$(SCAN_SIM)' REFERENCE_SIM_CMD='$(SCAN_REFERENCE_SIM)' python3 checks/scan_capture.py \
                  --netlist $(1) --chains $(2) --patterns $(3) --work $(4) \
                  --pairing $(call register_pairing,$(SYNTH_DIR)) $(addprefix --undefined ,$(CAPTURE_UNDEFINED)) \
                  $(foreach bit,$(CAPTURE_COMPLEMENTS),--complement '$(bit)') \
                  $(addprefix --define ,$(SIM_DEFINES)) $(RTL_FILES)

.PHONY: scan_capture scan_capture_bad scan_capture_ci
scan_capture:
	@mkdir -p $(CHECK_DIR)
	$(call capture_check,$(FINAL_NETLIST),$(CHAIN_LIST),$(CAPTURE_PATTERNS),$(CHECK_DIR)/scan_capture)

# The capture check must fail on a flop left on its functional clock (the
# first flop of chain 0 on the core_clk port) and on a chain list with two
# flops exchanged, each with its own verdict, not one that could not run
CAPTURE_BAD_DIR = $(CHECK_DIR)/scan_capture_bad
scan_capture_bad:
	@rm -rf $(CAPTURE_BAD_DIR) && mkdir -p $(CAPTURE_BAD_DIR)
	python3 tests/cases/checks/capture_bad.py clock --netlist $(FINAL_NETLIST) --chains $(CHAIN_LIST) \
	  --out $(CAPTURE_BAD_DIR)/clock.v
	python3 tests/cases/checks/capture_bad.py swap --chains $(CHAIN_LIST) --out $(CAPTURE_BAD_DIR)/swap.txt
	@status=0; \
	for case in clock swap; do \
	  netlist=$(FINAL_NETLIST); chains=$(CHAIN_LIST); \
	  if [ $$case = clock ]; then netlist=$(CAPTURE_BAD_DIR)/clock.v; else chains=$(CAPTURE_BAD_DIR)/swap.txt; fi; \
	  $(call capture_check,$$netlist,$$chains,$(CAPTURE_PATTERNS),$(CAPTURE_BAD_DIR)/$$case) \
	    > $(CAPTURE_BAD_DIR)/$$case.log 2>&1; \
	  verdict=$$(grep -E "^(PASS|FAIL) scan_capture" $(CAPTURE_BAD_DIR)/$$case.log); \
	  echo "$$case: $${verdict:-no verdict in $(CAPTURE_BAD_DIR)/$$case.log}"; \
	  case "$$verdict" in "FAIL scan_capture: cannot run"*) status=1;; FAIL*) ;; *) status=1;; esac; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS scan_capture_bad: both bad inputs fail"; \
	else echo "FAIL scan_capture_bad: a bad input did not fail the capture check"; fi; \
	exit $$status

# Two patterns on the placed netlist, in CI
scan_capture_ci: $(PLACED_NETLIST)
	@mkdir -p $(CHECK_DIR)
	$(call capture_check,$(PLACED_NETLIST),$(CHAIN_LIST),2,$(CHECK_DIR)/scan_capture_ci)

# No control output unknown after reset, in four states
XCHECK_NETLIST ?= $(FINAL_NETLIST)
XCHECK_DIR      = $(CHECK_DIR)/xcheck_netlist
XCHECK_CASES   ?=
XCHECK_ARGS     = +test=xcheck +period_ns=$(call grade_period,$(GRADE)) $(XCHECK_CASES)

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

# The lane latency on the final netlist
lane_latency_final:
	$(call lane_latency_check,$(FINAL_NETLIST),$(LATENCY_DIR)/final)

# Worst slack of each budgeted path class, and the core clock's arrivals by
# trunk tap and macro, on the final layout at the grade's period
.PHONY: budget_report clock_spread placement_report
placement_report:
	CHECK_DB=$(FINAL_DB) $(PNR) flow/placement_report.tcl 2>&1 | grep -E "capture registers|record FIFO|spare cells"

budget_report:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) BUDGET_OUT=$(CHECK_DIR)/budget.rpt $(PNR) flow/budget_report.tcl \
	  > $(CHECK_DIR)/budget.log 2>&1 || { tail -5 $(CHECK_DIR)/budget.log; exit 1; }
	@cat $(CHECK_DIR)/budget.rpt

# Capture paths under a slack, by launch and capture domain and endpoint kind
CAPTURE_PATHS_SLACK ?= 0.0
.PHONY: capture_paths
capture_paths:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) CAPTURE_PATHS_OUT=$(CHECK_DIR)/capture_paths.rpt CAPTURE_PATHS_SLACK=$(CAPTURE_PATHS_SLACK) \
	  $(PNR) flow/capture_paths.tcl > $(CHECK_DIR)/capture_paths.log 2>&1 || { tail -5 $(CHECK_DIR)/capture_paths.log; exit 1; }
	@cat $(CHECK_DIR)/capture_paths.rpt

clock_spread:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(FINAL_DB) SPREAD_OUT=$(CHECK_DIR)/clock_spread.rpt $(PNR) flow/clock_spread.tcl \
	  > $(CHECK_DIR)/clock_spread.log 2>&1 || { tail -5 $(CHECK_DIR)/clock_spread.log; exit 1; }
	@cat $(CHECK_DIR)/clock_spread.rpt

# Hand-over folder of the final layout, with its views and reports. Nothing
# is rebuilt, so the folder holds the layout that sign-off judged.
handoff:
	$(MAKE) -f flow/handoff.mk handoff RESULTS_DIR=$(LAYOUT_DIR)


# ============================================================================
# Workload power between stages
# ============================================================================

# Enable duty of every clock gate on the RTL workload run, and the power of a
# layout stage with its clock pins scaled by those duties
ACTIVITY_DIR   := build/activity
GATE_DUTY      := $(ACTIVITY_DIR)/gate_duty.log
ESTIMATE_DB    ?= $(LAYOUT_DIR)/cts.odb

$(GATE_DUTY): $(RTL_FILES) $(RTL_BENCH) tests/gate_activity_tb.sv
	@mkdir -p $(ACTIVITY_DIR)
	$(call four_state,gate_activity_tb,$(RTL_FILES) $(RTL_BENCH) tests/gate_activity_tb.sv,\
	  +test=workload +period_ns=$(call grade_period,$(GRADE))) > $@.run 2>&1; status=$$?; \
	  grep -q "^BENCH PASS" $@.run && [ $$status -eq 0 ] || { tail -5 $@.run; exit 1; }; \
	  grep "^GATE " $@.run > $@

.PHONY: power_estimate
power_estimate: $(GATE_DUTY)
	RESULTS_DIR=$(ACTIVITY_DIR) REPORTS_DIR=$(ACTIVITY_DIR) CHECK_DB=$(ESTIMATE_DB) GATE_DUTY=$(GATE_DUTY) \
	  CORE_PERIOD_NS=$(call grade_period,$(GRADE)) POWER_OUT=$(ACTIVITY_DIR)/estimate.rpt \
	  POWER_TABLE=$(ACTIVITY_DIR)/estimate_instances.tsv $(PNR) flow/power_estimate.tcl \
	  > $(ACTIVITY_DIR)/estimate.log 2>&1 || { tail -5 $(ACTIVITY_DIR)/estimate.log; exit 1; }
	grep -E "^(ESTIMATE|clock gates annotated)" $(ACTIVITY_DIR)/estimate.log
	python3 flow/power_by_unit.py $(ACTIVITY_DIR)/estimate_instances.tsv > $(ACTIVITY_DIR)/estimate_by_unit.txt
	tail -1 $(ACTIVITY_DIR)/estimate_by_unit.txt

# ============================================================================
# drop_total up to its saturation
# ============================================================================

# drop_total saturates at 65,535, which takes some 65,000 drops and so runs
# outside the sign-off bench
DROP_TOTAL_DIR := build/drop_total

.PHONY: drop_total
drop_total:
	@mkdir -p $(DROP_TOTAL_DIR)
	$(call four_state,drop_total_tb,$(RTL_FILES) tests/drop_total_tb.sv,) \
	  > $(DROP_TOTAL_DIR)/simulation.log 2>&1; status=$$?; \
	  grep -E "^DROP TOTAL (PASS|FAIL)" $(DROP_TOTAL_DIR)/simulation.log \
	  || { tail -5 $(DROP_TOTAL_DIR)/simulation.log; echo "DROP TOTAL FAIL: no verdict"; exit 1; }; \
	  [ $$status -eq 0 ] && grep -q "^DROP TOTAL PASS" $(DROP_TOTAL_DIR)/simulation.log

# ============================================================================
# Earlier releases
# ============================================================================

# Releases 1.0 and 1.1 are both built by the make signoff of commit b5784d3:
# release 1.0's layout, then functional ECO 1 on a copy of its database. The
# commit is checked out in a clone under build/, since the ECO's copy step
# lists the tracked files, and built there with its own files alone, with the
# 8 threads that made both releases.
RELEASE1_COMMIT := b5784d3
RELEASE1_DIR    := build/release1_1

.PHONY: release1_1
release1_1:
	rm -rf $(RELEASE1_DIR)
	mkdir -p $(RELEASE1_DIR)
	git clone --quiet --no-checkout . $(RELEASE1_DIR)/src
	git -C $(RELEASE1_DIR)/src checkout --quiet --detach $(RELEASE1_COMMIT)
	$(MAKE) -C $(RELEASE1_DIR)/src signoff THREADS=8 > $(RELEASE1_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E "^SIGNOFF |^(PASS|FAIL) " $(RELEASE1_DIR)/signoff.log; exit $$status

# Release 2.0 is the make signoff of commit ca65c8f: one layout closed at
# 8.0 ns and signed off under both grades, with the own checks at each period.
# It is built the same way, in a clone under build/, with its 8 threads.
RELEASE2_COMMIT := ca65c8f
RELEASE2_DIR    := build/release2_0

.PHONY: release2_0
release2_0:
	rm -rf $(RELEASE2_DIR)
	mkdir -p $(RELEASE2_DIR)
	git clone --quiet --no-checkout . $(RELEASE2_DIR)/src
	git -C $(RELEASE2_DIR)/src checkout --quiet --detach $(RELEASE2_COMMIT)
	$(MAKE) -C $(RELEASE2_DIR)/src signoff THREADS=8 > $(RELEASE2_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E "^SIGNOFF |^(PASS|FAIL) " $(RELEASE2_DIR)/signoff.log; exit $$status

# Release 2.1 is the make signoff of commit 307a8f5, built the same way. Its
# run record gives the first eight hex digits of its final DEF's SHA-256,
# which the rebuilt DEF must start with.
RELEASE21_DIR     := build/release2_1
RELEASE21_DEF_SHA := 6fcf73f3

.PHONY: release2_1
release2_1:
	rm -rf $(RELEASE21_DIR)
	mkdir -p $(RELEASE21_DIR)
	git clone --quiet --no-checkout . $(RELEASE21_DIR)/src
	git -C $(RELEASE21_DIR)/src checkout --quiet --detach $(RELEASE21_COMMIT)
	$(MAKE) -C $(RELEASE21_DIR)/src signoff THREADS=8 > $(RELEASE21_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E "^SIGNOFF |^(PASS|FAIL) " $(RELEASE21_DIR)/signoff.log; \
	  sha=$$(sha256sum $(RELEASE21_DIR)/src/build/layout/final/wfp.def | cut -c1-8); \
	  if [ "$$sha" = "$(RELEASE21_DEF_SHA)" ]; then echo "PASS final DEF sha256 $$sha..., as recorded"; \
	  else echo "FAIL final DEF sha256 $$sha..., recorded $(RELEASE21_DEF_SHA)..."; status=1; fi; \
	  exit $$status

# Release 2.3 is the make signoff of commit 0768235: release 2.2's layout and
# the 125 MHz part made on it in metal, built the same way. Both final DEFs
# must be byte for byte those of its run record.
RELEASE23_COMMIT       := 0768235
RELEASE23_DIR          := build/release2_3
RELEASE22_DEF_SHA      := 4f1684470edd54586c6402628ae79f1d930135cda77e59c840b9fd2b2ec2e96e
RELEASE23_PART_DEF_SHA := c5bbba7ac4226aa8bb03d27c18f9f2896c4ebcbdc96afa36b16128b0059afb33

.PHONY: release2_3
release2_3:
	rm -rf $(RELEASE23_DIR)
	mkdir -p $(RELEASE23_DIR)
	git clone --quiet --no-checkout . $(RELEASE23_DIR)/src
	git -C $(RELEASE23_DIR)/src checkout --quiet --detach $(RELEASE23_COMMIT)
	$(MAKE) -C $(RELEASE23_DIR)/src signoff THREADS=8 > $(RELEASE23_DIR)/signoff.log 2>&1; \
	  echo "make signoff of $(RELEASE23_COMMIT): exit $$?"; \
	  grep -E "^SIGNOFF |^(PASS|FAIL) " $(RELEASE23_DIR)/signoff.log; status=0; \
	  for pair in layout/final/wfp.def:$(RELEASE22_DEF_SHA) part125/layout/final/wfp.def:$(RELEASE23_PART_DEF_SHA); do \
	    def=$(RELEASE23_DIR)/src/build/$${pair%%:*}; recorded=$${pair##*:}; \
	    sha=$$(sha256sum $$def 2>/dev/null | cut -c1-64); \
	    if [ "$$sha" = "$$recorded" ]; then echo "PASS $$def sha256 $$sha, as recorded"; \
	    else echo "FAIL $$def sha256 $${sha:-missing}, recorded $$recorded"; status=1; fi; \
	  done; \
	  exit $$status

# The proof of release 2.2's layout against release 2.1: the netlist
# synthesized from release 2.1's commit and its RTL, so that an enable that is
# wrong in the tree's RTL cannot sit on both sides

$(SINCE21_SOURCE):
	rm -rf $(SINCE21_DIR)/src
	mkdir -p $(SINCE21_DIR)
	git clone --quiet --no-checkout . $(SINCE21_DIR)/src
	git -C $(SINCE21_DIR)/src checkout --quiet --detach $(RELEASE21_COMMIT)

$(SINCE21_NETLIST): $(SINCE21_SOURCE)
	mkdir -p $(SINCE21_DIR)/synth
	$(MAKE) -C $(SINCE21_DIR)/src synth THREADS=8 > $(SINCE21_DIR)/synth.log 2>&1 \
	  || { tail -5 $(SINCE21_DIR)/synth.log; exit 1; }
	cp $(SINCE21_DIR)/src/build/synth/wfp.v $@

# How release 2.1's synthesis built its operators: its RTL synthesized again
# by this tree's script, which must give release 2.1's netlist
$(SINCE21_CHOICES): $(SINCE21_NETLIST) tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,$(dir $@),"$(addprefix $(SINCE21_DIR)/src/,$(SDC_FUNC))",\
	  $(addprefix $(SINCE21_DIR)/src/,$(shell git show $(RELEASE21_COMMIT):design.json \
	    | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')))
	cmp -s $(dir $@)wfp.v $(SINCE21_NETLIST) \
	  || { echo "FAIL: release 2.1's RTL gives another netlist by this tree's script"; rm -f $@; exit 1; }

# The reference of the proofs: release 2.1's RTL with the mends made since,
# synthesized by this tree's script, which gives release 2.1's netlist from
# release 2.1's RTL
$(SINCE21_MENDED)/src/design.json: $(SINCE21_SOURCE) $(RELEASE21_MENDS)
	rm -rf $(SINCE21_MENDED)/src
	mkdir -p $(SINCE21_MENDED)/src
	git -C $(SINCE21_DIR)/src archive HEAD | tar -x -C $(SINCE21_MENDED)/src
	for mend in $(RELEASE21_MENDS); do \
	  patch -d $(SINCE21_MENDED)/src -p1 --batch --forward --silent < $$mend || exit 1; \
	done

$(SINCE21_GOLDEN): $(SINCE21_MENDED)/src/design.json tools/synth.tcl
	@mkdir -p $(dir $@)
	$(call synthesize,$(dir $@),"$(addprefix $(SINCE21_MENDED)/src/,$(SDC_FUNC))",\
	  $(addprefix $(SINCE21_MENDED)/src/,$(shell git show $(RELEASE21_COMMIT):design.json \
	    | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')))

$(SINCE21_DESIGN): $(SINCE21_MENDED)/src/design.json flow/grade_design.py
	cd $(SINCE21_MENDED)/src && python3 $(CURDIR)/flow/grade_design.py --period-ns $(call grade_period,125) \
	  --sdc constraints/grade125_func.sdc constraints/wfp_func.sdc --files-in $(SINCE21_MENDED)/src \
	  -- design.json $(CURDIR)/$@

.PHONY: since21
since21: $(SINCE21_GOLDEN) $(SINCE21_DESIGN) $(DESIGN125)
	@mkdir -p $(EQ_DIR)
	status=0; \
	signoff run -j $(THREADS) signoff/wfp_since21.toml --only lock,equiv,rtl --out build/signoff/since21 \
	  || status=1; \
	$(call prove_since21,$(SINCE21_GOLDEN),$(FINAL_NETLIST),$(EQ_DIR)/since21) > $(EQ_DIR)/since21.log 2>&1; \
	  grep -E "^(PASS|FAIL) since21_equivalence" $(EQ_DIR)/since21.log || { tail -3 $(EQ_DIR)/since21.log; status=1; }; \
	  grep -q "^PASS since21_equivalence" $(EQ_DIR)/since21.log || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQ_DIR) $(LATENCY_DIR)

# ============================================================================
# The 125 MHz part, made in metal on the 115 MHz part's layout
# ============================================================================

# The part resets RANGE_SCALE to 78,589. Its RTL, model and testbench changes
# are patches, applied to a copy of the tree in which the define WFP_PART
# selects the part, and the part's cases are generated there by the patched
# model. Its layout is the 115 MHz part's final database with the reset
# changed in metal.
PART_PATCHES    := eco/part125_rtl.patch eco/part125_model.patch eco/part125_bench.patch
PART_DIR        := build/part125
PART_COPY       := $(PART_DIR)/src
PART_DESIGN     := $(PART_DIR)/design.json
PART_DEFINE     := WFP_PART=125
PART_SIGNOFF    := signoff/wfp125_part.toml
PART_SYNTH_DIR  := $(PART_DIR)/synth
PART_NETLIST    := $(PART_SYNTH_DIR)/wfp.v
PART_RTL_FILES  := $(addprefix $(PART_COPY)/,$(RTL_FILES))
PART_BENCH      := $(addprefix $(PART_COPY)/,$(RTL_BENCH))
PART_SOURCES    := $(shell git ls-files rtl tb tests model)
PART_SDC        := constraints/grade125_func.sdc constraints/wfp_func.sdc
PART_LAYOUT     := $(PART_DIR)/layout
PART_FINAL_DB   := $(PART_LAYOUT)/final.odb
PART_FINAL_DEF  := $(PART_LAYOUT)/final/wfp.def
PART_FINAL_NETLIST := $(PART_LAYOUT)/final.v
HELD_LAYERS     := Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2
# Bits whose flip-flop has no inverter of its own in this layout take two
# spare inverters each; the metal change stopped on each of them without
PART_SPARE_BITS := 1 6 12 13 14
PART_METAL_ENV  := SDC_FILE="$(PART_SDC)" SHIFT_SDC_FILE=constraints/wfp_shift.sdc \
                   PART_SPARE_BITS="$(PART_SPARE_BITS)"

.PHONY: part_copy part_synth part_bench part_layout part_layout_bad part_signoff

part_copy: $(PART_DESIGN)

$(PART_DESIGN): $(PART_PATCHES) flow/eco_copy.py $(DESIGN125) $(PART_SOURCES)
	python3 flow/eco_copy.py --copy $(PART_COPY) --design $@ --source $(DESIGN125) --part 125 \
	  --define $(PART_DEFINE) $(PART_PATCHES)

# The patched RTL with release 2.2's settings, as the netlist that sign-off
# proves the part's layout against
part_synth: $(PART_NETLIST)

$(PART_NETLIST): $(PART_DESIGN) $(PART_SDC) tools/synth.tcl $(SINCE21_CHOICES)
	@mkdir -p $(PART_SYNTH_DIR)
	SYNTH_LIKE=$(SINCE21_CHOICES) SYNTH_DEFINES=$(PART_DEFINE) \
	  $(call synthesize,$(PART_SYNTH_DIR),"$(PART_SDC)",$(PART_RTL_FILES))
	cat $(PART_SYNTH_DIR)/results.txt

# The patched copy's bench on the part's cases at 8.0 ns, as CI runs it
part_bench: $(PART_DESIGN)
	signoff run -j $(THREADS) $(PART_SIGNOFF) --only lock,design,bench --out $(PART_DIR)/signoff_bench

part_layout: $(PART_FINAL_NETLIST)

$(PART_LAYOUT)/start.odb: $(FINAL_DB)
	@mkdir -p $(PART_LAYOUT)/logs
	cp $< $@
	cp $(CHAIN_LIST) $(PART_LAYOUT)/scan_chains.txt

# The change, its GDS and the comparison with the 115 MHz part's DEF, which fails
# on any change to a held layer or a pin
$(PART_FINAL_DB): $(PART_LAYOUT)/start.odb flow/part_metal.tcl flow/def_changes.py
	rm -rf $(PART_LAYOUT)/final $(PART_LAYOUT)/reports
	$(PART_METAL_ENV) RESULTS_DIR=$(PART_LAYOUT) REPORTS_DIR=$(PART_LAYOUT)/reports \
	  $(PNR) flow/part_metal.tcl > $(PART_LAYOUT)/logs/part_metal.log 2>&1 \
	  || { tail -5 $(PART_LAYOUT)/logs/part_metal.log; exit 1; }
	@sed -n '/^touched paths/,$$p' $(PART_LAYOUT)/reports/part_metal.rpt
	$(MAKE) -f flow/back.mk gds RESULTS_DIR=$(PART_LAYOUT) -o $@
	python3 flow/def_changes.py $(FINAL_DEF) $(PART_FINAL_DEF) --held $(HELD_LAYERS) \
	  > $(PART_LAYOUT)/reports/changes.rpt || { grep -v "^  " $(PART_LAYOUT)/reports/changes.rpt; exit 1; }
	@grep -v "^  " $(PART_LAYOUT)/reports/changes.rpt

$(PART_FINAL_NETLIST): $(PART_FINAL_DB)
	$(call layout_netlist,$(PART_FINAL_DB),$@)

# The path for a bit without its own inverter, tried also on two bits that
# have one: each takes two spare inverters, and the result must still be
# the part, with no cell changed and the held layers kept
PART_SPARE_TRIAL := $(PART_DIR)/spare_trial
.PHONY: part_spare_trial
part_spare_trial: $(PART_LAYOUT)/start.odb
	@rm -rf $(PART_SPARE_TRIAL) && mkdir -p $(PART_SPARE_TRIAL)
	cp $(PART_LAYOUT)/start.odb $(PART_SPARE_TRIAL)/start.odb
	$(PART_METAL_ENV) PART_SPARE_BITS="$(PART_SPARE_BITS) 4 11" RESULTS_DIR=$(PART_SPARE_TRIAL) \
	  REPORTS_DIR=$(PART_SPARE_TRIAL)/reports $(PNR) flow/part_metal.tcl > $(PART_SPARE_TRIAL)/part_metal.log 2>&1 \
	  || { tail -5 $(PART_SPARE_TRIAL)/part_metal.log; exit 1; }
	@grep "^spare inverters used" $(PART_SPARE_TRIAL)/reports/part_metal.rpt
	$(call layout_netlist,$(PART_SPARE_TRIAL)/final.odb,$(PART_SPARE_TRIAL)/final.v)
	python3 flow/def_changes.py $(FINAL_DEF) $(PART_SPARE_TRIAL)/final/wfp.def --held $(HELD_LAYERS) \
	  > $(PART_SPARE_TRIAL)/changes.rpt || { grep -v "^  " $(PART_SPARE_TRIAL)/changes.rpt; exit 1; }
	@grep -E "^(nets rerouted|PASS)" $(PART_SPARE_TRIAL)/changes.rpt
	$(call prove_part,$(FINAL_NETLIST),$(PART_SPARE_TRIAL)/final.v,$(PART_SPARE_TRIAL)/eq) \
	  > $(PART_SPARE_TRIAL)/eq.log 2>&1; \
	  grep -E "^(PASS|FAIL) part_equivalence" $(PART_SPARE_TRIAL)/eq.log || tail -3 $(PART_SPARE_TRIAL)/eq.log; \
	  grep -q "^PASS part_equivalence" $(PART_SPARE_TRIAL)/eq.log

# The touched nets over the cells of the changed region
PART_IMAGE      ?= doc/images/part_region.png
.PHONY: part_image
part_image: $(PART_FINAL_DB) flow/part_image.tcl
	@mkdir -p $(dir $(PART_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(PART_FINAL_DEF) IMAGE_FILE=$(PART_IMAGE) \
	  IMAGE_NETS="$$(cat $(PART_LAYOUT)/reports/part_metal_nets.txt)" \
	  openroad -gui -no_init flow/part_image.tcl > $(PART_LAYOUT)/logs/part_image.log 2>&1 \
	  || { tail -5 $(PART_LAYOUT)/logs/part_image.log; exit 1; }

# The change must stop on a start that is not the 115 MHz part's: its own result
part_layout_bad: $(PART_FINAL_DB)
	@rm -rf $(PART_DIR)/bad_start && mkdir -p $(PART_DIR)/bad_start
	cp $(PART_FINAL_DB) $(PART_DIR)/bad_start/start.odb
	$(PART_METAL_ENV) RESULTS_DIR=$(PART_DIR)/bad_start REPORTS_DIR=$(PART_DIR)/bad_start/reports \
	  $(PNR) flow/part_metal.tcl > $(PART_DIR)/bad_start/part_metal.log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q "not one inverter\|not an inverter" $(PART_DIR)/bad_start/part_metal.log; then \
	    echo "PASS part_layout_bad: $$(grep -m 1 -o 'u_reg_bank[^ ]* resets to [01] in release 2.2 but [^;]*' $(PART_DIR)/bad_start/part_metal.log)"; \
	  else echo "FAIL part_layout_bad: the change ran on its own result"; exit 1; fi

# The final netlist against the 115 MHz part's, the ten changed flip-flops held
# as complements. A stand-in part made from the 115 MHz part's netlist by the
# change's pin moves must pass, and each bad input must fail.
PART_EQ_CASES   := eleventh nine same reader

.PHONY: part_eq part_eq_bad

part_eq: $(PART_FINAL_NETLIST)
	@mkdir -p $(EQ_DIR)
	$(call prove_part,$(FINAL_NETLIST),$(PART_FINAL_NETLIST),$(EQ_DIR)/part) > $(EQ_DIR)/part.log 2>&1; \
	  grep -E "^(PASS|FAIL) part_equivalence" $(EQ_DIR)/part.log || tail -3 $(EQ_DIR)/part.log; \
	  grep -q "^PASS part_equivalence" $(EQ_DIR)/part.log

part_eq_bad:
	@rm -rf $(EQ_DIR)/part_bad && mkdir -p $(EQ_DIR)/part_bad
	status=0; \
	for case in part $(PART_EQ_CASES); do \
	  python3 tests/cases/checks/part_netlist.py --case $$case --spare-bits "$(PART_SPARE_BITS)" \
	    $(FINAL_NETLIST) $(EQ_DIR)/part_bad/$$case.v \
	    || { status=1; continue; }; \
	  $(call prove_part,$(FINAL_NETLIST),$(EQ_DIR)/part_bad/$$case.v,$(EQ_DIR)/part_bad/$$case) \
	    > $(EQ_DIR)/part_bad/$$case.log 2>&1; \
	  verdict=$$(grep -E "^(PASS|FAIL) part_equivalence" $(EQ_DIR)/part_bad/$$case.log); \
	  echo "$$case: $${verdict:-no verdict in $(EQ_DIR)/part_bad/$$case.log}"; \
	  expected=FAIL; [ $$case = part ] && expected=PASS; \
	  [ "$${verdict%% *}" = $$expected ] || status=1; \
	done; \
	exit $$status

# The own checks of the final layout, on the part's layout with its RTL and
# bench
PART_CHECKS     = GRADE=125 LAYOUT_DIR=$(PART_LAYOUT) CHECK_DIR=$(PART_DIR)/checks \
                  LATENCY_DIR=$(PART_DIR)/lane_latency SIGNOFF_NAME=wfp125_part \
                  RTL_FILES="$(PART_RTL_FILES)" RTL_BENCH="$(PART_BENCH)" SIM_DEFINES=$(PART_DEFINE) \
                  XCHECK_CASES=+cases=$(PART_COPY)/tests/cases CAPTURE_COMPLEMENTS="$(PART_COMPLEMENTS)"

# Sign-off of the part, its own checks at 8.0 ns and its proof against
# the 115 MHz part's final netlist
part_signoff: $(PART_NETLIST) $(PART_DESIGN) $(PART_FINAL_NETLIST)
	status=0; \
	signoff run -j $(THREADS) --record $(PART_SIGNOFF) || status=1; \
	$(MAKE) -k own_checks $(PART_CHECKS) || status=1; \
	$(MAKE) part_eq part_eq_bad || status=1; \
	$(MAKE) part_layout_bad part_spare_trial || status=1; \
	exit $$status

# Hand-over folder of the part: its abstract must be the 115 MHz part's, and its
# GDS may differ from the 115 MHz part's in the changed metals alone
.PHONY: part_handoff
part_handoff:
	$(MAKE) -f flow/handoff.mk $(LAYOUT_DIR)/handoff/wfp.lef RESULTS_DIR=$(LAYOUT_DIR)
	$(MAKE) -f flow/handoff.mk handoff RESULTS_DIR=$(PART_LAYOUT) GRADES=125 \
	  SIGNOFF_REPORT=build/signoff/wfp125_part/report.json \
	  HANDOFF_BASE_GDS=$(FINAL_GDS) HANDOFF_BASE_LEF=$(LAYOUT_DIR)/handoff/wfp.lef

# Pin access and chip feed of both parts' abstracts. The part's abstract must
# be the 115 MHz part's.
.PHONY: abstract_access abstract_access_bad
abstract_access:
	$(MAKE) -f flow/abstract.mk abstract_access RESULTS_DIR=$(LAYOUT_DIR)
	$(MAKE) -f flow/abstract.mk abstract_access RESULTS_DIR=$(PART_LAYOUT) \
	  ACCESS_BASE_ABSTRACT=$(LAYOUT_DIR)/handoff/wfp.lef

abstract_access_bad:
	$(MAKE) -f flow/abstract.mk abstract_access_bad RESULTS_DIR=$(LAYOUT_DIR)
	$(MAKE) -f flow/abstract.mk abstract_access_bad RESULTS_DIR=$(PART_LAYOUT)
