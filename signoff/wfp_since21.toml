# ----------------------------------------------------------------------------
# wfp_since21.toml      Release 2.2's layout against release 2.1's netlist
# ----------------------------------------------------------------------------

include = ["signoff/wfp125.limits.toml", "signoff/wfp_power.toml", "signoff/wfp_common.toml"]

# Release 2.2 changes only how registers are clocked. Sign-off's own
# configurations compare the layout with this tree's netlist and RTL, where a
# wrong clock gate enable would sit on both sides, so this one runs equiv
# against the netlist synthesized from release 2.1's commit (make since21),
# and rtl against release 2.1's RTL, each with the mends made since (the lane
# deskew's of release 2.6). The clock gates are proved as enables.
design  = "build/since21/design.json"

[files]
synth = "build/since21/mended/synth/wfp.v"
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
