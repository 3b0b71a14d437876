# ----------------------------------------------------------------------------
# grid.tcl                  Power grid with macro stripes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name Core -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The TopMetal1 straps run to the die edge and are the block's supply pins;
# the chip grid joins them from TopMetal2, which this block leaves empty
define_pdn_grid -name core_grid -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Horizontal Metal5 stripes cross the SRAMs' upright Metal4 supply pins
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer $macro_stripe_layer -width $macro_stripe_width \
  -pitch $macro_stripe_pitch -offset $macro_stripe_offset
add_pdn_connect -grid macro_grid -layers [list Metal4 $macro_stripe_layer]
add_pdn_connect -grid macro_grid -layers [list $macro_stripe_layer $strap_layer]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_supply_pins
check_power_grid -net $power_net
check_power_grid -net $ground_net

save_stage grid
