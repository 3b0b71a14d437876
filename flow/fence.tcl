# ----------------------------------------------------------------------------
# fence.tcl                 Exclusive region for the lane receive
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage pins

set block [ord::get_db_block]
set core [core_box]
set core_left [microns [$core xMin]]

# The fence runs from the south edge up to the halo of the north row, which
# leaves the corner west of that row to the logic around the fence
lassign $fence_x west east
set north_halo [[find_macro [lindex $north_row 0]] getBBox]
set top [expr {[$north_halo yMin] - [dbu $macro_halo]}]

set region [odb::dbRegion_create $block $fence_name]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [dbu [expr {$core_left + $west}]] [$core yMin] \
  [dbu [expr {$core_left + $east}]] $top

set group [odb::dbGroup_create $region $fence_name]
set members 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  foreach pattern $fence_patterns {
    if {[string match $pattern $name]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no instance matches the fence patterns"
}

set area 0.0
foreach box [$region getBoundaries] {
  set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set cells 0.0
foreach inst [$group getInsts] {
  set master [$inst getMaster]
  set cells [expr {$cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set report [open $reports_dir/fence.rpt w]
puts $report [format "%-20s %10d" "instances" $members]
puts $report [format "%-20s %10.0f um2" "fence area" $area]
puts $report [format "%-20s %10.0f um2" "cell area" $cells]
puts $report [format "%-20s %10.1f %%" "fill" [expr {100.0 * $cells / $area}]]
close $report
puts [read [open $reports_dir/fence.rpt]]

save_stage fence
