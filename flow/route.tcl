# ----------------------------------------------------------------------------
# route.tcl                 Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners cts

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow stops the stage here: the detailed router gets only a clean
# global route
set congestion_file $reports_dir/route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file \
  -congestion_iterations $congestion_iterations -verbose
set congested [marker_count $congestion_file]
if {$congested > 0} {
  error "global route leaves $congested gcells over capacity, see $congestion_file"
}

estimate_parasitics -global_routing
report_slack_by_clock $reports_dir/global_route_slack.rpt

# Setup reads worse on global routes than on the placement, so what
# misses is repaired here, before any wire is drawn
if {[worst_slack max] < 0 || [worst_slack min] < 0} {
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slack_by_clock $reports_dir/global_route_slack.rpt
}

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
connect_supplies
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $reports_dir/global_route_antennas.rpt

# ============================================================================
# Detailed route
# ============================================================================

detailed_route \
  -output_drc $reports_dir/route_drc.rpt \
  -or_seed $route_seed \
  -verbose 1

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Extracted clock wires move hold by up to 0.15 ns against the estimates,
# so hold is repaired once more on the routed design
set_extraction_rules_file $extraction_rules
repair_routed_timing \
  -setup_margin $routed_setup_margin \
  -hold_margin $hold_margin \
  -route_args [list -or_seed $route_seed -output_drc $reports_dir/route_drc.rpt]

report_slack_by_clock $reports_dir/routed_slack.rpt
check_antennas -report_file $reports_dir/route_antennas.rpt

set markers [marker_count $reports_dir/route_drc.rpt]
puts [format "router markers %d" $markers]

save_stage routed
