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
if {[worst_slack max] < 0 || [guarded_hold_slack] < 0} {
  repair_timing -setup -setup_margin 0
  repair_hold $hold_margin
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

# Extracted clock wires move hold by up to 0.15 ns against the estimates, so
# timing is repaired once more on sign-off's parasitics. A run with
# ROUTED_REPAIR=0 leaves it to the ECO stage.
if {![info exists ::env(ROUTED_REPAIR)] || $::env(ROUTED_REPAIR)} {
  set margins [list $routed_setup_margin $routed_hold_margin]
  set rounds [repair_on_extraction routed $margins $margins $routed_rounds $reports_dir/route_drc.rpt]
} else {
  set rounds [repair_on_extraction routed {0 0} {0 0} 0 $reports_dir/route_drc.rpt]
}
set report [open $reports_dir/routed_repair.rpt w]
puts $report [format "%-6s %10s %10s %8s %8s" round "setup ns" "hold ns" limits cells]
puts $report [join $rounds "\n"]
close $report
puts [read [open $reports_dir/routed_repair.rpt]]

report_slack_by_clock $reports_dir/routed_slack.rpt
check_antennas -report_file $reports_dir/route_antennas.rpt

set markers [marker_count $reports_dir/route_drc.rpt]
puts [format "router markers %d" $markers]

save_stage routed
