# ----------------------------------------------------------------------------
# handoff.mk                Views of the final layout for the chip
# ----------------------------------------------------------------------------

TOOLS_MK       ?= tools/tools.mk
ifndef PNR
include $(TOOLS_MK)
endif

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

GRADE          ?= 125
# The grade's file sets the core period, the common one reads it
SDC_FILE       ?= constraints/grade$(GRADE)_func.sdc constraints/wfp_func.sdc
SHIFT_SDC_FILE ?= constraints/wfp_shift.sdc
RESULTS_DIR    ?= build
REPORTS_DIR    ?= $(RESULTS_DIR)/reports
LOG_DIR        ?= $(RESULTS_DIR)/logs
FINAL_DIR      ?= $(RESULTS_DIR)/final
HANDOFF_DIR    ?= $(RESULTS_DIR)/handoff
HANDOFF_DB     ?= $(RESULTS_DIR)/final.odb
HANDOFF_DEF    ?= $(FINAL_DIR)/wfp.def
HANDOFF_GDS    ?= $(FINAL_DIR)/wfp.gds
HANDOFF_WORK   ?= $(RESULTS_DIR)/handoff_work
HANDOFF_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt

# The sign-off records that judged the layout under each grade, and the run
# that made it
SIGNOFF_REPORT ?= build/signoff/wfp125/report.json
SIGNOFF_REPORT_115 ?= build/signoff/wfp/report.json
HANDOFF_RUN    ?=
CROSSING_CONFIG ?= signoff/wfp_common.toml
GRADES         ?= 125 115
# A part made in metal on another's base layers: the base's GDS and abstract
HANDOFF_BASE_GDS ?=
HANDOFF_BASE_LEF ?=
HANDOFF_METAL_LAYERS ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

# The outline and pins are release 1.1's, so the folder's pin table must equal
# the committed one, and no new table is written to the documents
PIN_DOC        ?=
PIN_REFERENCE  ?= doc/integration/pins.rst

HANDOFF_GRADES := $(GRADES)
export RESULTS_DIR REPORTS_DIR HANDOFF_DIR HANDOFF_DB HANDOFF_DEF HANDOFF_GDS THREADS HANDOFF_WORK GRADE \
       HANDOFF_CHAINS HANDOFF_GRADES HANDOFF_BASE_GDS HANDOFF_BASE_LEF

.DELETE_ON_ERROR:

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/back_settings.tcl

# Views read the constraints as sign-off does: the flow's free scan enable
# and its tight Gray pointer bound are dropped, and so are the port drivers
VIEW_ENV       := env -u SCAN_EN_FREE -u GRAY_MAX_DELAY VIEW_CONSTRAINTS=1

HANDOFF_MODES  := shift capture

HANDOFF_VIEWS  := $(HANDOFF_DIR)/wfp.lef $(HANDOFF_DIR)/wfp.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(mode)_$(corner).lib)) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).spef) \
                  $(foreach grade,$(GRADES),$(HANDOFF_DIR)/wfp_func_$(grade).sdc) $(HANDOFF_DIR)/wfp_shift.sdc \
                  $(HANDOFF_DIR)/wfp_capture.sdc

HANDOFF_COPIES := $(HANDOFF_DIR)/wfp.odb $(HANDOFF_DIR)/wfp.def $(HANDOFF_DIR)/wfp.gds
HANDOFF_REPORTS := $(HANDOFF_DIR)/arcs.rpt $(HANDOFF_DIR)/crossings.rpt $(HANDOFF_DIR)/gray_bus.rpt \
                  $(foreach grade,$(GRADES),$(HANDOFF_DIR)/lane_latency_$(grade).rpt) $(HANDOFF_DIR)/pins.rst \
                  $(HANDOFF_DIR)/spares.txt $(HANDOFF_DIR)/view_check.rpt $(HANDOFF_DIR)/view_exceptions.rpt \
                  $(HANDOFF_DIR)/view_check_bad.rpt $(HANDOFF_DIR)/abstract_access.rpt \
                  $(HANDOFF_DIR)/abstract_access_bad.rpt
ifneq ($(HANDOFF_BASE_GDS),)
HANDOFF_REPORTS += $(HANDOFF_DIR)/gds_layers.rpt
endif

.PHONY: handoff
handoff: $(HANDOFF_DIR)/files.txt

# ----------------------------------------------------------------------------
# Signed-off layout
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/wfp.odb: $(HANDOFF_DB)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wfp.def: $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/wfp.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/wfp.lef $(HANDOFF_DIR)/wfp.v &: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_STEP=abstract $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_abstract.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_abstract.log; exit 1)
	@grep "^PASS" $(LOG_DIR)/handoff_abstract.log

# ----------------------------------------------------------------------------
# Timing views and parasitics
# ----------------------------------------------------------------------------

# One session a corner, with only that corner's libraries loaded, because
# with several loaded the fast view takes the slow clock-to-output
define handoff_corner
$(HANDOFF_DIR)/wfp_$(1).lib $(HANDOFF_DIR)/wfp_$(1).spef &: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_STEP=corner HANDOFF_CORNER=$(1) SDC_FILE="$(SDC_FILE)" $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_$(1).log; exit 1)
	@grep "^PASS" $(LOG_DIR)/handoff_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Views of scan shift and capture, from the corner's hand-over parasitics
define handoff_mode_view
$(HANDOFF_DIR)/wfp_$(2)_$(1).lib: $(HANDOFF_DB) $(HANDOFF_DIR)/wfp_$(1).spef $(HANDOFF_SCRIPTS) constraints/wfp_$(2).sdc
	HANDOFF_STEP=mode_view HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_SDC=constraints/wfp_$(2).sdc $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(2)_$(1).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_$(2)_$(1).log; exit 1)
	@grep "^PASS $(2) view" $(LOG_DIR)/handoff_$(2)_$(1).log
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode_view,$(corner),$(mode)))))

$(HANDOFF_DIR)/arcs.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).lib)
	HANDOFF_STEP=arcs $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_arcs.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_arcs.log; exit 1)
	@cat $@

# ----------------------------------------------------------------------------
# Views against flat timing
# ----------------------------------------------------------------------------

# Flat timing takes sign-off's own parasitics of the layout, not the
# hand-over SPEF that the views were written from
VIEW_PARASITICS ?= $(dir $(SIGNOFF_REPORT))parasitics
VIEW_WORK      := $(HANDOFF_WORK)/view_check
VIEW_LISTS     := flow/view_accepted.txt flow/view_exceptions.txt
VIEW_SCRIPTS   := flow/view_check.py flow/view_compare.py flow/view_timing.tcl flow/view_frame.tcl \
                  flow/settings.tcl $(VIEW_LISTS)
VIEW_LIBS      := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(mode)_$(corner).lib))
VIEW_ARGS       = --views $(HANDOFF_DIR) --db $(HANDOFF_DB) --parasitics $(VIEW_PARASITICS) \
                  --wrapper-netlist $(HANDOFF_DIR)/wfp.v --accepted flow/view_accepted.txt \
                  --exceptions flow/view_exceptions.txt --pnr "$(PNR)" --jobs $(THREADS)

$(HANDOFF_DIR)/view_check.rpt $(HANDOFF_DIR)/view_exceptions.rpt &: $(VIEW_LIBS) $(HANDOFF_DIR)/wfp.v $(HANDOFF_DB) \
                                                                   $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_WORK)/check
	python3 flow/view_check.py check $(VIEW_ARGS) --work $(VIEW_WORK)/check \
	  --report $(HANDOFF_DIR)/view_check.rpt --exceptions-report $(HANDOFF_DIR)/view_exceptions.rpt

# Bad inputs: one arc moved 50 ps each way, another corner's view, and a fast
# view written from parasitics at the slow corner's scale. Each must fail.
$(VIEW_WORK)/scaled/wfp_fast_1p32V_m40C.lib: $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(VIEW_WORK)/scaled $(LOG_DIR)
	HANDOFF_DIR=$(VIEW_WORK)/scaled HANDOFF_WORK=$(VIEW_WORK)/scaled HANDOFF_STEP=corner \
	  HANDOFF_CORNER=fast_1p32V_m40C HANDOFF_SCALE=1.12 SDC_FILE="$(SDC_FILE)" $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/view_check_scaled.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/view_check_scaled.log; exit 1)

$(HANDOFF_DIR)/view_check_bad.rpt: $(VIEW_LIBS) $(VIEW_WORK)/scaled/wfp_fast_1p32V_m40C.lib $(HANDOFF_DIR)/wfp.v \
                                   $(HANDOFF_DB) $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_WORK)/bad
	python3 flow/view_check.py bad $(VIEW_ARGS) --work $(VIEW_WORK)/bad --report $@ \
	  --scaled-view $(VIEW_WORK)/scaled/wfp_fast_1p32V_m40C.lib

.PHONY: view_check view_check_bad
view_check: $(HANDOFF_DIR)/view_check.rpt
view_check_bad: $(HANDOFF_DIR)/view_check_bad.rpt

# ----------------------------------------------------------------------------
# Pin access and chip feed of the abstract
# ----------------------------------------------------------------------------

ACCESS_BASE_ABSTRACT := $(HANDOFF_BASE_LEF)
include flow/abstract.mk

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional mode once for each grade, from the grade's file
$(HANDOFF_DIR)/wfp_func_%.sdc: constraints/grade%_func.sdc constraints/wfp_func.sdc $(HANDOFF_SCRIPTS) \
                               $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).spef)
	HANDOFF_STEP=constraints HANDOFF_SDC="$< constraints/wfp_func.sdc" HANDOFF_SDC_NAME=wfp_func_$*.sdc $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_func_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_func_$*.log; exit 1)

# Scan shift and capture, common to both grades
$(HANDOFF_DIR)/wfp_%.sdc: constraints/wfp_%.sdc $(HANDOFF_SCRIPTS) \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).spef)
	HANDOFF_STEP=constraints HANDOFF_SDC=$< HANDOFF_SDC_NAME=wfp_$*.sdc $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_$*.log; exit 1)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

CHECK_INPUTS   := checks/timing_session.tcl flow/settings.tcl constraints/wfp_func.sdc constraints/wfp_shift.sdc \
                  constraints/wfp_capture.sdc \
                  $(SDC_FILE)

# $(call check_verdict,LOG,NAME) keeps the script's status and needs its verdict line
check_verdict  = status=$$?; grep -E "^(PASS|FAIL) $(2)" $(1) \
                 || { echo "FAIL $(2): no verdict in $(1)"; exit 1; }; exit $$status

$(HANDOFF_DIR)/crossings.rpt: $(HANDOFF_DB) checks/crossing_report.tcl $(CHECK_INPUTS) $(CROSSING_CONFIG)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	env -u CHECK_EXTRA_SDC CHECK_DB=$(HANDOFF_DB) CROSSING_CONFIG=$(CROSSING_CONFIG) CROSSING_REPORT=$@ \
	  $(PNR) checks/crossing_report.tcl > $(LOG_DIR)/handoff_crossings.log 2>&1; \
	  $(call check_verdict,$(LOG_DIR)/handoff_crossings.log,crossing_report)

$(HANDOFF_DIR)/gray_bus.rpt: $(HANDOFF_DB) checks/gray_bus.tcl $(CHECK_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	env -u CHECK_EXTRA_SDC CHECK_DB=$(HANDOFF_DB) GRAY_REPORT=$@ \
	  $(PNR) checks/gray_bus.tcl > $(LOG_DIR)/handoff_gray_bus.log 2>&1; \
	  $(call check_verdict,$(LOG_DIR)/handoff_gray_bus.log,gray_bus)

# The latency is measured on the netlist of the folder, at each grade's core
# period
GRADE_PERIOD    = $(shell sed -n 's/^set ::wfp_core_period_ns *//p' constraints/grade$(1)_func.sdc)

$(HANDOFF_DIR)/lane_latency_%.rpt: $(HANDOFF_DIR)/wfp.v tests/lane_latency.py tests/lane_latency_tb.sv \
                                   constraints/grade%_func.sdc
	@mkdir -p $(HANDOFF_WORK)
	python3 tests/lane_latency.py prepare --out $(HANDOFF_WORK)/lane_latency_$* --netlist $< \
	  --period-ns $(call GRADE_PERIOD,$*)
	$(call simulate,$(HANDOFF_WORK)/lane_latency_$*/files.f,lane_latency_tb,1) \
	  > $(HANDOFF_WORK)/lane_latency_$*/simulation.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/lane_latency_$*/simulation.log; exit 1)
	python3 tests/lane_latency.py judge $(HANDOFF_WORK)/lane_latency_$*/simulation.log --netlist $< --report $@

# The pin table goes into the folder and into the integration notes
$(HANDOFF_DIR)/pins.rst: $(HANDOFF_DEF) flow/pin_table.py
	@mkdir -p $(HANDOFF_DIR)
	python3 flow/pin_table.py $< --out $@ $(if $(PIN_DOC),--out $(PIN_DOC))

# Spare cells for a metal-only change
$(HANDOFF_DIR)/spares.txt: $(HANDOFF_DB) $(HANDOFF_CHAINS) $(HANDOFF_SCRIPTS) flow/common.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_STEP=spares $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_spares.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_spares.log; exit 1)
	@grep "^PASS" $(LOG_DIR)/handoff_spares.log

# Layers in which the GDS differs from its base's, each compared shape by
# shape; a difference outside the metal layers of the change fails
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2

$(HANDOFF_DIR)/gds_layers.rpt: $(HANDOFF_GDS) $(HANDOFF_BASE_GDS) flow/gds_layers.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON_EXE) flow/gds_layers.py $(HANDOFF_BASE_GDS) $(HANDOFF_GDS) --map $(PLATFORM_DIR)/sg13g2.map \
	  --allowed $(HANDOFF_METAL_LAYERS) > $@.tmp; status=$$?; \
	  grep -E "^(layers that differ|PASS|FAIL)" $@.tmp; \
	  [ $$status -eq 0 ] && mv $@.tmp $@ || { rm -f $@.tmp; exit 1; }

# ----------------------------------------------------------------------------
# List of the folder
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/files.txt: $(HANDOFF_COPIES) $(HANDOFF_VIEWS) $(HANDOFF_REPORTS) flow/handoff.tcl
	HANDOFF_STEP=list HANDOFF_RUN="$(HANDOFF_RUN)" SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	  SIGNOFF_REPORT_115=$(SIGNOFF_REPORT_115) PIN_REFERENCE=$(PIN_REFERENCE) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_list.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_list.log; exit 1)
	@cat $@
