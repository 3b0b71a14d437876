# ----------------------------------------------------------------------------
# eco.tcl                   Last repair of the routed layout by ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners routed

# ============================================================================
# Repair on sign-off's parasitics
# ============================================================================

# A round starts only on a violation at sign-off's corners, and repairs to
# the routed stage's margins, since timing here reads sign-off's figures
set before [instance_masters]
set rounds [repair_on_extraction eco {0 0} [list $routed_setup_margin $routed_hold_margin] \
  $eco_rounds $reports_dir/eco_drc.rpt]
set changes [master_changes $before [instance_masters]]

# ============================================================================
# Report
# ============================================================================

set added [expr {[llength [dict get $changes added]] / 2}]
set removed [expr {[llength [dict get $changes removed]] / 2}]
set resized [expr {[llength [dict get $changes resized]] / 3}]
lassign [lindex $rounds end] round setup hold limits cells

set report [open $reports_dir/eco.rpt w]
puts $report [format "%-6s %10s %10s %8s %8s" round "setup ns" "hold ns" limits cells]
puts $report [join $rounds "\n"]
puts $report ""
puts $report [format "%-24s %8d" "instances added" $added]
puts $report [format "%-24s %8d" "instances removed" $removed]
puts $report [format "%-24s %8d" "instances resized" $resized]
foreach {name master} [dict get $changes added] {
  puts $report "added    $name $master"
}
foreach {name master} [dict get $changes removed] {
  puts $report "removed  $name $master"
}
foreach {name from to} [dict get $changes resized] {
  puts $report "resized  $name $from $to"
}
if {$added + $removed + $resized == 0} {
  puts $report "ECO: no violation at sign-off's corners, the routed layout is left unchanged"
} elseif {$setup >= 0 && $hold >= 0 && $limits == 0} {
  puts $report "ECO: every violation repaired in $round rounds"
} else {
  puts $report "ECO: violations remain after $round rounds"
}
close $report
puts [read [open $reports_dir/eco.rpt]]

# ============================================================================
# Database
# ============================================================================

# An unchanged layout goes on as the very files that routing wrote
if {$added + $removed + $resized == 0} {
  file copy -force $results_dir/routed.odb $results_dir/eco.odb
  file copy -force $results_dir/routed.def $results_dir/eco.def
  save_runtime eco
} else {
  report_slack_by_clock $reports_dir/eco_slack.rpt
  check_antennas -report_file $reports_dir/eco_antennas.rpt
  save_stage eco
}
