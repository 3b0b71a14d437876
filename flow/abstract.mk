# ----------------------------------------------------------------------------
# abstract.mk               Pin access and chip feed of the abstract
# ----------------------------------------------------------------------------

TOOLS_MK       ?= tools/tools.mk
ifndef PNR
include $(TOOLS_MK)
endif

# ----------------------------------------------------------------------------
# Inputs and outputs
# ----------------------------------------------------------------------------

RESULTS_DIR    ?= build
FINAL_DIR      ?= $(RESULTS_DIR)/final
HANDOFF_DIR    ?= $(RESULTS_DIR)/handoff
HANDOFF_DEF    ?= $(FINAL_DIR)/wfp.def
HANDOFF_WORK   ?= $(RESULTS_DIR)/handoff_work
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2

# The abstract as the hand-off step wrote it, and the one handed over. They
# are one file by default: where openings are needed, the written abstract
# is kept in the work folder and the hand-over copy is opened in place.
ACCESS_WRITTEN ?= $(HANDOFF_DIR)/wfp.lef
ACCESS_ABSTRACT ?= $(HANDOFF_DIR)/wfp.lef
# The abstract that this one must equal, for a part made in metal
ACCESS_BASE_ABSTRACT ?= $(HANDOFF_BASE_LEF)

ACCESS_DIR     ?= $(HANDOFF_WORK)/abstract_access
ACCESS_KEPT    ?= $(HANDOFF_WORK)/wfp_written.lef
ACCESS_REPORT  ?= $(HANDOFF_DIR)/abstract_access.rpt
POWER_SOURCES  ?= signoff/wfp_power.toml
ACCESS_TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
KIT_DRC_RULES  ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

# Margin of the test die around the block, a multiple of the Metal3 and
# Metal4 pitches so that the block's pins stay on the test die's tracks
ACCESS_MARGIN  ?= 50.4
# Depth of the band of the final DEF that is read for the opening check
ACCESS_BAND    ?= 10

ACCESS_SCRIPTS := flow/abstract_access.py flow/abstract_access.tcl flow/abstract_openings.py \
                  flow/power_sources.py flow/settings.tcl flow/back_settings.tcl

export RESULTS_DIR THREADS

.DELETE_ON_ERROR:

.PHONY: abstract_access abstract_access_bad
abstract_access: $(ACCESS_REPORT)

# $(call access_route,FOLDER,ABSTRACT,STRAPS) routes the test floorplan
# around an abstract and judges it; the judge's status is kept in FOLDER
access_route   = mkdir -p $(1) && \
                 python3 flow/abstract_access.py floorplan $(2) --margin $(ACCESS_MARGIN) --out $(1)/floorplan.def && \
                 { ACCESS_STEP=route ACCESS_WORK=$(1) ACCESS_LEF=$(2) ACCESS_STRAPS=$(3) \
                   $(PNR) flow/abstract_access.tcl > $(1)/route.log 2>&1 \
                   || { tail -20 $(1)/route.log; exit 1; }; } && \
                 { python3 flow/abstract_access.py judge $(2) --margin $(ACCESS_MARGIN) --tech-lef $(ACCESS_TECH_LEF) \
                     --work $(1) --sources $(POWER_SOURCES) --rules $(KIT_DRC_RULES) --out $(1)/judge.rpt \
                     $(4) > $(1)/judge.log; echo $$? > $(1)/status; }

# $(call final_shapes,FOLDER,DEF,LAYERS) writes the DEF's shapes near the die edge
final_shapes   = mkdir -p $(1) && \
                 ACCESS_STEP=final ACCESS_WORK=$(1) ACCESS_DEF=$(2) ACCESS_BAND=$(ACCESS_BAND) ACCESS_LAYERS="$(3)" \
                 $(PNR) flow/abstract_access.tcl > $(1)/final.log 2>&1 || { tail -20 $(1)/final.log; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The written abstract is routed first. The opened one is always made,
# checked against the final DEF and routed, so that the fallback is known
# to work; it is handed over only where the written one fails.
$(ACCESS_REPORT): $(ACCESS_WRITTEN) $(HANDOFF_DEF) $(POWER_SOURCES) $(ACCESS_SCRIPTS)
	@rm -rf $(ACCESS_DIR) && mkdir -p $(ACCESS_DIR) $(HANDOFF_DIR)
	@start=$$(date +%s); \
	python3 flow/abstract_openings.py keep $(ACCESS_WRITTEN) --tech-lef $(ACCESS_TECH_LEF) --out $(ACCESS_KEPT) \
	  || exit 1; \
	python3 flow/power_sources.py --straps $(ACCESS_DIR)/straps.tcl || exit 1; \
	python3 flow/power_sources.py $(HANDOFF_DEF) $(ACCESS_DIR)/power_sources.toml || exit 1; \
	cmp -s $(ACCESS_DIR)/power_sources.toml $(POWER_SOURCES) \
	  || { echo "FAIL abstract_access: $(POWER_SOURCES) differs from the feed points of $(HANDOFF_DEF)"; exit 1; }; \
	$(call access_route,$(ACCESS_DIR)/written,$(ACCESS_KEPT),$(ACCESS_DIR)/straps.tcl,--title written) || exit 1; \
	python3 flow/abstract_openings.py open $(ACCESS_KEPT) --tech-lef $(ACCESS_TECH_LEF) \
	  --out $(ACCESS_DIR)/wfp_opened.lef > $(ACCESS_DIR)/openings.rpt || { cat $(ACCESS_DIR)/openings.rpt; exit 1; }; \
	layers=$$(python3 flow/abstract_openings.py layers $(ACCESS_KEPT) --tech-lef $(ACCESS_TECH_LEF)); \
	$(call final_shapes,$(ACCESS_DIR)/final,$(HANDOFF_DEF),$$layers) || exit 1; \
	python3 flow/abstract_openings.py check $(ACCESS_KEPT) --tech-lef $(ACCESS_TECH_LEF) --def $(HANDOFF_DEF) \
	  --shapes $(ACCESS_DIR)/final/final_shapes.txt --opened $(ACCESS_DIR)/wfp_opened.lef \
	  >> $(ACCESS_DIR)/openings.rpt; \
	$(call access_route,$(ACCESS_DIR)/opened,$(ACCESS_DIR)/wfp_opened.lef,$(ACCESS_DIR)/straps.tcl,--title opened) \
	  || exit 1; \
	python3 flow/abstract_access.py summary $(ACCESS_KEPT) --work $(ACCESS_DIR) --install $(ACCESS_ABSTRACT) \
	  $(if $(ACCESS_BASE_ABSTRACT),--base $(ACCESS_BASE_ABSTRACT)) --seconds $$(( $$(date +%s) - start )) \
	  --out $@.tmp; status=$$?; \
	[ $$status -eq 0 ] && mv $@.tmp $@ || { mv $@.tmp $(ACCESS_DIR)/abstract_access.rpt; exit 1; }

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

ACCESS_BAD_DIR ?= $(ACCESS_DIR)_bad
# A west pin on Metal3 and a north pin on Metal4, beside another north pin
BAD_MOVED_PIN  ?= core_clk
BAD_FOREIGN_PIN ?= rec_data[7]
BAD_DEEP_SPACING ?= 2.0
BAD_STRAP_OFFSET ?= 30

# $(call expect_fail,CASE,LOG,VERDICT) passes when the case's verdict is FAIL
expect_fail    = verdict=$$(grep -E "^(PASS|FAIL) $(3)" $(2) | tail -1); \
                 echo "$(1): $${verdict:-no verdict in $(2)}"; \
                 [ "$${verdict%% *}" = FAIL ] || status=1

# Each case must fail: a pin 5 um inside the die, which no opening reaches;
# a wire of another net beside a pin, in a copy of the final DEF; openings
# grown by far more than the spacing, which reach real wires; and chip straps
# moved off the feed points
ACCESS_BAD_REPORT ?= $(HANDOFF_DIR)/abstract_access_bad.rpt

abstract_access_bad: $(ACCESS_BAD_REPORT)

$(ACCESS_BAD_REPORT): $(ACCESS_WRITTEN) $(HANDOFF_DEF) $(POWER_SOURCES) $(ACCESS_SCRIPTS)
	@rm -rf $(ACCESS_BAD_DIR) && mkdir -p $(ACCESS_BAD_DIR)/moved $(ACCESS_BAD_DIR)/foreign $(ACCESS_BAD_DIR)/feed
	@( status=0; \
	python3 flow/power_sources.py --straps $(ACCESS_BAD_DIR)/straps.tcl > /dev/null || exit 1; \
	python3 flow/abstract_access.py move-pin $(ACCESS_WRITTEN) --pin $(BAD_MOVED_PIN) --depth 5 \
	  --out $(ACCESS_BAD_DIR)/moved/wfp_moved.lef || exit 1; \
	python3 flow/abstract_openings.py open $(ACCESS_BAD_DIR)/moved/wfp_moved.lef --tech-lef $(ACCESS_TECH_LEF) \
	  --out $(ACCESS_BAD_DIR)/moved/wfp.lef > $(ACCESS_BAD_DIR)/moved/openings.rpt || exit 1; \
	$(call access_route,$(ACCESS_BAD_DIR)/moved,$(ACCESS_BAD_DIR)/moved/wfp.lef,$(ACCESS_BAD_DIR)/straps.tcl) \
	  || exit 1; \
	$(call expect_fail,pin 5 um inside,$(ACCESS_BAD_DIR)/moved/judge.rpt,abstract_access); \
	grep -m 3 "off its pin\|open " $(ACCESS_BAD_DIR)/moved/judge.rpt; \
	python3 flow/abstract_access.py foreign-wire $(ACCESS_WRITTEN) --tech-lef $(ACCESS_TECH_LEF) \
	  --def $(HANDOFF_DEF) --pin '$(BAD_FOREIGN_PIN)' --out $(ACCESS_BAD_DIR)/foreign/wfp.def || exit 1; \
	layers=$$(python3 flow/abstract_openings.py layers $(ACCESS_WRITTEN) --tech-lef $(ACCESS_TECH_LEF)); \
	$(call final_shapes,$(ACCESS_BAD_DIR)/foreign,$(ACCESS_BAD_DIR)/foreign/wfp.def,$$layers) || exit 1; \
	python3 flow/abstract_openings.py check $(ACCESS_WRITTEN) --tech-lef $(ACCESS_TECH_LEF) \
	  --def $(ACCESS_BAD_DIR)/foreign/wfp.def --shapes $(ACCESS_BAD_DIR)/foreign/final_shapes.txt \
	  > $(ACCESS_BAD_DIR)/foreign/openings.rpt; \
	$(call expect_fail,wire of another net in an opening,$(ACCESS_BAD_DIR)/foreign/openings.rpt,abstract_openings); \
	grep -m 1 "meets" $(ACCESS_BAD_DIR)/foreign/openings.rpt; \
	$(call final_shapes,$(ACCESS_BAD_DIR)/deep,$(HANDOFF_DEF),$$layers) || exit 1; \
	python3 flow/abstract_openings.py check $(ACCESS_WRITTEN) --tech-lef $(ACCESS_TECH_LEF) --def $(HANDOFF_DEF) \
	  --shapes $(ACCESS_BAD_DIR)/deep/final_shapes.txt --depth $(BAD_DEEP_SPACING) \
	  > $(ACCESS_BAD_DIR)/deep/openings.rpt; \
	$(call expect_fail,openings grown by $(BAD_DEEP_SPACING) um,$(ACCESS_BAD_DIR)/deep/openings.rpt,abstract_openings); \
	grep -m 1 "meets" $(ACCESS_BAD_DIR)/deep/openings.rpt; \
	python3 flow/abstract_access.py offset-straps $(ACCESS_WRITTEN) --straps $(ACCESS_BAD_DIR)/straps.tcl --offset $(BAD_STRAP_OFFSET) \
	  --out $(ACCESS_BAD_DIR)/feed/straps.tcl || exit 1; \
	$(call access_route,$(ACCESS_BAD_DIR)/feed,$(ACCESS_WRITTEN),$(ACCESS_BAD_DIR)/feed/straps.tcl,--feed-only) \
	  || exit 1; \
	$(call expect_fail,chip straps $(BAD_STRAP_OFFSET) um off,$(ACCESS_BAD_DIR)/feed/judge.rpt,abstract_access); \
	grep -m 2 "straps at\|crossings missing" $(ACCESS_BAD_DIR)/feed/judge.rpt; \
	if [ $$status -eq 0 ]; then echo "PASS abstract_access_bad: every bad input fails"; \
	else echo "FAIL abstract_access_bad: a bad input passed"; fi; \
	exit $$status ) > $@.tmp 2>&1; status=$$?; cat $@.tmp; \
	[ $$status -eq 0 ] && mv $@.tmp $@ || { mv $@.tmp $(ACCESS_BAD_DIR)/abstract_access_bad.rpt; exit 1; }
