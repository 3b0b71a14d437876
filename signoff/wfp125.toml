# ----------------------------------------------------------------------------
# wfp125.toml           Sign-off of the 125 MHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/wfp125.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]
design  = "build/grade125/design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade125_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfp_shift.sdc"]
