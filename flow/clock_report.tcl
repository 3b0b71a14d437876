# ----------------------------------------------------------------------------
# clock_report.tcl          Clock figures of a stage in one mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

set ::clock_tree_built 1
load_corners $stage

if {$stage in {routed final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_clock_figures $reports_dir/${stage}_clocks_$mode.rpt
report_slack_by_clock $reports_dir/${stage}_slack_$mode.rpt
