# ----------------------------------------------------------------------------
# flow.mk                   Layout stages from floorplan to placement
# ----------------------------------------------------------------------------

TOOLS_MK       ?= tools/tools.mk
include $(TOOLS_MK)

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

NETLIST        ?= build/synth/wfp.v
GRADE          ?= 125
# The grade's file sets the core period, the common one reads it
SDC_FILE       ?= constraints/grade$(GRADE)_func.sdc constraints/wfp_func.sdc
RESULTS_DIR    ?= build
REPORTS_DIR    ?= $(RESULTS_DIR)/reports
LOG_DIR        ?= $(RESULTS_DIR)/logs

# Placement leaves the scan enable free, so that it gets a buffer tree, and
# holds the Gray pointer bits to 1 ns
SCAN_EN_FREE   ?= 1
GRAY_MAX_DELAY ?= 1.0

export NETLIST SDC_FILE RESULTS_DIR REPORTS_DIR SCAN_EN_FREE GRAY_MAX_DELAY

FLOW_SCRIPTS   := flow/settings.tcl flow/common.tcl

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, so any
# stage can be run again alone
define layout_stage
$(RESULTS_DIR)/$(1).odb: flow/$(2).tcl $(3) $(FLOW_SCRIPTS) $(SDC_FILE)
	@mkdir -p $(LOG_DIR)
	$(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -20 $(LOG_DIR)/$(1).log; exit 1)

.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,macros,macros,$(RESULTS_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,pins,$(RESULTS_DIR)/macros.odb))
$(eval $(call layout_stage,fence,fence,$(RESULTS_DIR)/pins.odb))
$(eval $(call layout_stage,scan_swap,scan_swap,$(RESULTS_DIR)/fence.odb))
$(eval $(call layout_stage,grid,grid,$(RESULTS_DIR)/scan_swap.odb))
$(eval $(call layout_stage,global_place,global_place,$(RESULTS_DIR)/grid.odb))
$(eval $(call layout_stage,gate_clones,gate_clones,$(RESULTS_DIR)/global_place.odb flow/back_settings.tcl flow/back_common.tcl))
$(eval $(call layout_stage,spares,spares,$(RESULTS_DIR)/gate_clones.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(RESULTS_DIR)/spares.odb))
$(eval $(call layout_stage,placed,detail_place,$(RESULTS_DIR)/scan_stitch.odb))

.PHONY: place
place: placed

# ----------------------------------------------------------------------------
# Reports and checks
# ----------------------------------------------------------------------------

IMAGE_FILE     ?= doc/images/placement.png

.PHONY: regions check_floorplan placement_image

# Fill by region at the first global placement and after repair, with the
# congestion of a global route
regions: $(RESULTS_DIR)/global_place.odb $(RESULTS_DIR)/placed.odb flow/regions.tcl
	REGION_STAGE=global_place $(PNR) flow/regions.tcl > $(LOG_DIR)/regions_global_place.log 2>&1
	REGION_STAGE=placed $(PNR) flow/regions.tcl > $(LOG_DIR)/regions_placed.log 2>&1
	@cat $(REPORTS_DIR)/regions_global_place.rpt $(REPORTS_DIR)/regions_placed.rpt

check_floorplan: $(RESULTS_DIR)/global_place.odb $(RESULTS_DIR)/placed.odb flow/check_floorplan.tcl
	@status=0; \
	for stage in global_place placed; do \
	  CHECK_STAGE=$$stage $(PNR) flow/check_floorplan.tcl > $(LOG_DIR)/check_$$stage.log 2>&1 || status=1; \
	  grep -h "^FAIL\|^PASS [a-z_]*:" $(LOG_DIR)/check_$$stage.log; \
	done; \
	exit $$status

# The router draws no pictures, so the image comes from OpenROAD's viewer
placement_image: $(RESULTS_DIR)/placed.odb flow/placement_image.tcl
	@mkdir -p $(dir $(IMAGE_FILE)) $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(IMAGE_FILE) openroad -no_init -exit \
	  flow/placement_image.tcl > $(LOG_DIR)/placement_image.log 2>&1

# ----------------------------------------------------------------------------
# Stages after placement
# ----------------------------------------------------------------------------

include flow/back.mk
include flow/handoff.mk
