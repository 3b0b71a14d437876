# ----------------------------------------------------------------------------
# lane_fifo.mk              Lane FIFO testbench at the worst pointer lag
# ----------------------------------------------------------------------------

include tools/tools.mk

LANE_FIFO_DIR  ?= build/lane_fifo
LANE_FIFO_RTL  ?= rtl/clock_gate.sv rtl/sync_2ff.sv rtl/lane_fifo.sv

.PHONY: lane_fifo
lane_fifo:
	@mkdir -p $(LANE_FIFO_DIR)
	$(call four_state,lane_fifo_tb,$(LANE_FIFO_RTL) tests/lane_fifo_tb.sv,) \
	  > $(LANE_FIFO_DIR)/simulation.log 2>&1 || { tail -20 $(LANE_FIFO_DIR)/simulation.log; exit 1; }
	@grep -E "^lane fifo:|^BENCH" $(LANE_FIFO_DIR)/simulation.log
