# ----------------------------------------------------------------------------
# wfp.toml              Sign-off of the 115 MHz speed grade
# ----------------------------------------------------------------------------

include = ["signoff/wfp.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/grade115_func.sdc", "constraints/wfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wfp_shift.sdc"]
