# ----------------------------------------------------------------------------
# wfp125.limits.toml        Limits of the 125 MHz speed grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 66000             # ceiling, twice the first estimate of 33,000 instances

[limits]
ir_drop_pct = 3           # static drop per rail

[routing]
top_layer        = "TopMetal1"   # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0        # Gray pointer bits and every other crossing

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 8.0      # 2.0 GS/s divided by 16
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "lane_clk*"
modes          = ["func"]
period_ns      = 9.998    # 100 MHz plus 200 ppm
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.80]

[[timing.clock]]
name           = "test_clk"
modes          = ["shift", "capture"]
period_ns      = 40.0     # scan shift and capture at 25 MHz
uncertainty_ns = [0.05, 0.80]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["lane_data*", "lane_valid*"]
modes    = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name     = ["rec_ready"]
modes    = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name      = ["rec_data", "rec_valid"]
modes     = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name     = ["ring_in_data", "ring_in_frame"]
modes    = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = ["ring_out_data", "ring_out_frame"]
modes     = ["func"]
output_ns = [0.0, 18.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_shot_cycles"   # FIGURE shot_cycles of the sustained workload
max    = 3300

[[goal]]
figure = "die_area_um2"        # release 1.1 outline kept, 3,048.96 x 771.12 um
min    = 2351114
max    = 2351115

[[goal]]
figure = "power_mw"            # workload power at 8.0 ns, release 2.2's power recovery
max    = 42.0
