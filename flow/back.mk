# ----------------------------------------------------------------------------
# back.mk                   Layout stages from clock tree to GDS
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
CAPTURE_SDC_FILE ?= constraints/wfp_capture.sdc
RESULTS_DIR    ?= build
REPORTS_DIR    ?= $(RESULTS_DIR)/reports
LOG_DIR        ?= $(RESULTS_DIR)/logs
FINAL_DIR      ?= $(RESULTS_DIR)/final
SCAN_EN_FREE   ?= 1
GRAY_MAX_DELAY ?= 1.0

export SDC_FILE SHIFT_SDC_FILE CAPTURE_SDC_FILE RESULTS_DIR REPORTS_DIR FINAL_DIR SCAN_EN_FREE GRAY_MAX_DELAY THREADS

BACK_SCRIPTS   := flow/settings.tcl flow/common.tcl flow/back_settings.tcl flow/back_common.tcl \
                  flow/parasitics.tcl flow/extract.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, so any
# stage can be run again alone
define back_stage
$(RESULTS_DIR)/$(1).odb: flow/$(2).tcl $(3) $(BACK_SCRIPTS) $(SDC_FILE) $(SHIFT_SDC_FILE) $(CAPTURE_SDC_FILE)
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)

.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(1).odb
endef

$(eval $(call back_stage,cts,cts,$(RESULTS_DIR)/placed.odb))
$(eval $(call back_stage,routed,route,$(RESULTS_DIR)/cts.odb))
$(eval $(call back_stage,eco,eco,$(RESULTS_DIR)/routed.odb))
$(eval $(call back_stage,final,finish,$(RESULTS_DIR)/eco.odb))

.PHONY: route finish
route: routed
finish: final

$(FINAL_DIR)/wfp.def: $(RESULTS_DIR)/final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS          := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
                  RM_IHPSG13_1P_256x32_c2_bm_bist
LEF_FILES      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

.PHONY: gds
gds: $(FINAL_DIR)/wfp.gds

$(FINAL_DIR)/wfp.gds: $(FINAL_DIR)/wfp.def flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py \
	  -rd def_file=$(FINAL_DIR)/wfp.def \
	  -rd gds_file=$@ \
	  -rd lef_files="$(LEF_FILES)" \
	  -rd cell_gds_files="$(CELL_GDS)" \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  > $(LOG_DIR)/gds.log 2>&1 || (tail -20 $(LOG_DIR)/gds.log; exit 1)
	@tail -1 $(LOG_DIR)/gds.log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

LAYOUT_IMAGE   ?= doc/images/layout.png

.PHONY: clock_reports layout_image

# Clock figures and slack of the tree stage in each mode alone
clock_reports: $(RESULTS_DIR)/cts.odb flow/clock_report.tcl
	@for mode in func shift capture; do \
	  sdc=constraints/wfp_$$mode.sdc; [ $$mode = func ] && sdc="constraints/grade$(GRADE)_func.sdc $$sdc"; \
	  REPORT_STAGE=cts REPORT_MODE=$$mode SDC_FILE="$$sdc" SHIFT_SDC_FILE= CAPTURE_SDC_FILE= \
	    $(PNR) flow/clock_report.tcl > $(LOG_DIR)/clock_report_$$mode.log 2>&1 || exit 1; \
	  cat $(REPORTS_DIR)/cts_clocks_$$mode.rpt; \
	done

# The router draws no pictures, so the image comes from OpenROAD's viewer
layout_image: $(FINAL_DIR)/wfp.def flow/layout_image.tcl
	@mkdir -p $(dir $(LAYOUT_IMAGE)) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FINAL_DIR)/wfp.def IMAGE_FILE=$(LAYOUT_IMAGE) \
	  openroad -no_init -exit flow/layout_image.tcl > $(LOG_DIR)/layout_image.log 2>&1
