# ----------------------------------------------------------------------------
# floorplan.tcl             Die, core, rows and tracks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $design_name
foreach sdc_file $::env(SDC_FILE) {
  read_sdc $sdc_file
}

# ----------------------------------------------------------------------------
# Size
# ----------------------------------------------------------------------------

# Flip-flops count at the area of their scan twins, which replace them after
# the floorplan
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
    incr flops
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set macro_area [expr {
  [macro_row_area $south_raw_row 2] +
  [macro_row_area $south_irtx_row 2] +
  [macro_row_area $north_row 1]
}]

set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
               [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]] \
  -site $site_name

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

foreach {layer x_pitch y_pitch x_offset y_offset} $track_layers {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

apply_layout_settings

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "%-28s %12.0f um2" "cell area with scan" $cell_area]
puts $report [format "%-28s %12d" "flip-flops" $flops]
puts $report [format "%-28s %12.0f um2" "macros and halos" $macro_area]
puts $report [format "%-28s %12.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-28s %12.1f %%" "utilization" \
  [expr {100.0 * $cell_area / ($core_width * $core_height - $macro_area)}]]
close $report
puts [read [open $reports_dir/floorplan.rpt]]

# A new floorplan starts a new record of stage times
file delete $reports_dir/runtime.rpt
save_stage floorplan
