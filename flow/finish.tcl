# ----------------------------------------------------------------------------
# finish.tcl                Fill, final database and timing on extracted wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners eco

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $fill_cells
connect_supplies
check_placement

# ============================================================================
# Final database
# ============================================================================

# Sign-off reads the DEF, which is written before extraction because
# extraction drops the router's patches
file mkdir $final_dir
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
save_stage final

# ============================================================================
# Checks and timing on extracted wires
# ============================================================================

detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set markers [marker_count $reports_dir/final_drc.rpt]
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]

time_on_extraction final

report_slack_by_clock $reports_dir/final_slack.rpt
report_clock_figures $reports_dir/final_clocks.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports_dir/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports_dir/final_paths.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $reports_dir/final_worst.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match sg13g2_fill* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set report [open $reports_dir/final_summary.rpt w]
puts $report [format "%-24s %12d" "cells without fill" $cells]
puts $report [format "%-24s %12.0f um2" "cell area" $cell_area]
puts $report [format "%-24s %12d" "router markers" $markers]
puts $report [format "%-24s %12d" "antenna violations" $antennas]
close $report
puts [read [open $reports_dir/final_summary.rpt]]
