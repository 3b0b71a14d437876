# ----------------------------------------------------------------------------
# wfp.toml              Sign-off of the 115 MHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/wfp.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]
design  = "design.json"

[files]
synth = "build/synth/wfp.v"
def   = "build/layout/final/wfp.def"
gds   = "build/layout/final/wfp.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade115_func.sdc", "constraints/wfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfp_shift.sdc"]

# One capture pulse between a load and an unload, with scan_en timed
[[mode]]
name = "capture"
sdc  = ["constraints/wfp_capture.sdc"]
