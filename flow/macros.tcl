# ----------------------------------------------------------------------------
# macros.tcl                SRAM rows along both long edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set core [core_box]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# Each macro starts on the site grid; the north row's height is no whole
# number of rows, so it is placed flush with the top edge instead of on a row
proc place_row {wrappers x_start bottom orient} {
  set x $x_start
  foreach wrapper $wrappers {
    set x [expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width}]
    set macro [find_macro $wrapper]
    set y $bottom
    if {$bottom eq "top"} {
      set y [expr {$::core_top - [master_height $macro]}]
    }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient -exact
    $macro setPlacementStatus FIRM
    set x [expr {$x + [master_width $macro] + $::macro_gap}]
  }
}

proc row_width {wrappers} {
  set width [expr {([llength $wrappers] - 1) * $::macro_gap}]
  foreach wrapper $wrappers {
    set width [expr {$width + [master_width [find_macro $wrapper]]}]
  }
  return $width
}

# ----------------------------------------------------------------------------
# South row
# ----------------------------------------------------------------------------

place_row $south_raw_row [expr {$core_left + $south_raw_x}] $core_bottom $south_orient
place_row $south_irtx_row [expr {$core_left + $south_irtx_x}] $core_bottom $south_orient

# ----------------------------------------------------------------------------
# North row
# ----------------------------------------------------------------------------

# Flush with the east edge: the core width and the 512x32 macro are whole
# numbers of sites, and so is the gap
place_row $north_row [expr {$core_right - [row_width $north_row]}] top $north_orient

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

set halo [dbu $macro_halo]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  odb::dbBox_create $inst -$halo -$halo $halo $halo

  # Cut rows keep legal cells out of the halo; the blockage keeps global
  # placement from counting on that room
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $reports_dir/macros.rpt w]
puts $report [format "%-34s %-34s %-6s %10s %10s" instance master orient x y]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    puts $report [format "%-34s %-34s %-6s %10.2f %10.2f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[microns [$box xMin]] - $core_left}] [expr {[microns [$box yMin]] - $core_bottom}]]
  }
}
close $report
puts [read [open $reports_dir/macros.rpt]]

save_stage macros
