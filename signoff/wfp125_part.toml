# ----------------------------------------------------------------------------
# wfp125_part.toml      Sign-off of the 125 MHz part
# ----------------------------------------------------------------------------

include = ["signoff/wfp125.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]

# The part's own RTL, bench and cases live in the patched copy of the tree
# (make part_copy). Its layout is the 115 MHz part's final database with the
# RANGE_SCALE reset changed in metal (make part_layout), and equivalence
# proves it against the patched RTL synthesized afresh.
design  = "build/part125/design.json"

[files]
synth = "build/part125/synth/wfp.v"
def   = "build/part125/layout/final/wfp.def"
gds   = "build/part125/layout/final/wfp.gds"

# ----------------------------------------------------------------------------
# Frozen against the 115 MHz part
# ----------------------------------------------------------------------------

# Both parts share every base-layer mask, the pins and the outline. The
# change draws on Metal1 to Metal4 alone, so the upper layers are compared
# whole, and the lower ones' other nets are held by the rerouted-net bound.
[frozen]
start  = "build/layout/final/wfp.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
reason = "metal-only change of RANGE_SCALE's reset value on the 115 MHz part's base layers"

# Each of the ten bits is reversed by pins alone, by its own inverter or by
# two spare inverters, so no cell is added, removed, moved or resized. On
# release 2.6's layout 40 nets change (three a bit with its own inverter,
# five a bit with spares), and the bound leaves 20 for neighbours that the
# router may move to make room.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 60

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade125_func.sdc", "constraints/wfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfp_shift.sdc"]

# One capture pulse between a load and an unload, with scan_en timed
[[mode]]
name = "capture"
sdc  = ["constraints/wfp_capture.sdc"]

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The 125 MHz grade's extra benches, from the patched copy and on the part's
# cases: the sustained workload held to 3,300 core cycles a shot, and the
# kernel edge case, generated for the part
[[extra_bench]]
top      = "throughput_tb"
files    = ["build/part125/src/tb/wfp_lane_driver.sv", "build/part125/src/tb/wfp_ring_agent.sv",
            "build/part125/src/tb/wfp_record_monitor.sv", "build/part125/src/tb/wfp_tb.sv",
            "build/part125/src/tests/throughput_tb.sv"]
plusargs = ["+test=workload +cases=build/part125/src/tests/cases"]

[[extra_bench]]
top      = "wfp_tb"
files    = ["build/part125/src/tb/wfp_lane_driver.sv", "build/part125/src/tb/wfp_ring_agent.sv",
            "build/part125/src/tb/wfp_record_monitor.sv", "build/part125/src/tb/wfp_tb.sv"]
plusargs = ["+test=kerneledge +cases=build/part125/src/tests/cases"]
