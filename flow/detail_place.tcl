# ----------------------------------------------------------------------------
# detail_place.tcl          Legal placement and repair at the slow corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch

# ----------------------------------------------------------------------------
# Ties and legal placement
# ----------------------------------------------------------------------------

foreach tie $tie_cells {
  repair_tie_fanout $tie
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_utilization $repair_utilization
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_utilization
detailed_placement
check_placement
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $reports_dir/placed_slack.rpt w]
puts $report [format "%-12s %10s %12s" clock "wns ns" "endpoint"]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  puts $report [format "%-12s %10.3f   %s" [get_name [get_property $path endpoint_clock]] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
puts [read [open $reports_dir/placed_slack.rpt]]
report_tns
report_wns
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/placed_paths.rpt
report_checks -path_delay max -fields {slew cap fanout} > $reports_dir/placed_worst.rpt
report_design_area

save_stage placed
