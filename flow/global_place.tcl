# ----------------------------------------------------------------------------
# global_place.tcl          First global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage grid

# Wire length only: timing-driven placement would add repair buffers, and the
# utilization of the plan is measured on this placement without them
global_placement -density $place_density

save_stage global_place
