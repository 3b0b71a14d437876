# ----------------------------------------------------------------------------
# trunk_layers.tcl          Layer range of the core clock trunk nets
# ----------------------------------------------------------------------------

# OpenROAD sets layer ranges only by signal and clock class, so the
# router's own per-net command keeps the trunk on its upper layers
set_net_routing -layers $::trunk_layers $::hook_nets
