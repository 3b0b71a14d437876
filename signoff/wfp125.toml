# ----------------------------------------------------------------------------
# wfp125.toml           Sign-off of the 125 MHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/wfp125.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]
design  = "build/grade125/design.json"

[files]
synth = "build/synth/wfp.v"
def   = "build/layout/final/wfp.def"
gds   = "build/layout/final/wfp.gds"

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

# The sustained workload once more, held to the specification's 3,300 core
# cycles a shot, so that a change that only slows the fitter fails a run
[[extra_bench]]
top      = "throughput_tb"
files    = ["tb/wfp_lane_driver.sv", "tb/wfp_ring_agent.sv", "tb/wfp_record_monitor.sv", "tb/wfp_tb.sv",
            "tests/throughput_tb.sv"]
plusargs = ["+test=workload"]

# Raw memory reads at their limits (tests/gen_kernel_edge.py). Kernel taps
# past sample 511 must read zeros, not the waveform's leaked first samples,
# and an idle deconvolution must leave alone the input set that the shot
# writer fills behind a stalled filter.
[[extra_bench]]
top      = "wfp_tb"
files    = ["tb/wfp_lane_driver.sv", "tb/wfp_ring_agent.sv", "tb/wfp_record_monitor.sv", "tb/wfp_tb.sv"]
plusargs = ["+test=kerneledge"]
