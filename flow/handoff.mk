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

SDC_FILE       ?= constraints/wfp_func.sdc
SHIFT_SDC_FILE ?= constraints/wfp_shift.sdc
RESULTS_DIR    ?= build
REPORTS_DIR    ?= $(RESULTS_DIR)/reports
LOG_DIR        ?= $(RESULTS_DIR)/logs
FINAL_DIR      ?= $(RESULTS_DIR)/final
HANDOFF_DIR    ?= $(RESULTS_DIR)/handoff
HANDOFF_DB     ?= $(RESULTS_DIR)/final.odb
HANDOFF_DEF    ?= $(FINAL_DIR)/wfp.def

export RESULTS_DIR REPORTS_DIR HANDOFF_DIR HANDOFF_DB HANDOFF_DEF THREADS

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/back_settings.tcl

# Views read the constraints as sign-off does: the flow's free scan enable
# and its tight Gray pointer bound are dropped, and so are the port drivers
VIEW_ENV       := env -u SCAN_EN_FREE -u GRAY_MAX_DELAY VIEW_CONSTRAINTS=1

HANDOFF_VIEWS  := $(HANDOFF_DIR)/wfp.lef $(HANDOFF_DIR)/wfp.v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).lib) \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).spef) \
                  $(HANDOFF_DIR)/wfp_func.sdc $(HANDOFF_DIR)/wfp_shift.sdc

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/arcs.rpt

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
	HANDOFF_STEP=corner HANDOFF_CORNER=$(1) SDC_FILE=$(SDC_FILE) $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_$(1).log; exit 1)
	@grep "^PASS" $(LOG_DIR)/handoff_$(1).log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

$(HANDOFF_DIR)/arcs.rpt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).lib)
	HANDOFF_STEP=arcs $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_arcs.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_arcs.log; exit 1)
	@cat $@

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/wfp_%.sdc: constraints/wfp_%.sdc $(HANDOFF_SCRIPTS) \
                          $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/wfp_$(corner).spef)
	HANDOFF_STEP=constraints HANDOFF_MODE=$* HANDOFF_SDC=$< $(VIEW_ENV) \
	  $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$*.log 2>&1 \
	  || (tail -20 $(LOG_DIR)/handoff_$*.log; exit 1)
