# ----------------------------------------------------------------------------
# regions.tcl               Fill and congestion by region of the plan
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(REGION_STAGE)
load_stage $stage

set block [ord::get_db_block]
set core_left [microns [[core_box] xMin]]
set core_right [microns [[core_box] xMax]]

# Region edges in core coordinates, west to east
set names {}
set edges {}
foreach {name west area needed} $plan_regions {
  lappend names $name
  lappend edges $west
  dict set plan $name [list $area $needed]
}
lappend edges [expr {$core_right - $core_left}]

proc region_index {x} {
  set index -1
  foreach west [lrange $::edges 0 end-1] {
    if {$x >= $west} {
      incr index
    }
  }
  return $index
}

proc overlap {low high west east} {
  return [expr {max(0.0, min($high, $east) - max($low, $west))}]
}

# ----------------------------------------------------------------------------
# Placeable area from the rows left after the macros' halos
# ----------------------------------------------------------------------------

foreach name $names {
  dict set placeable $name 0.0
  dict set cells $name 0.0
  dict set overflow $name 0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[microns [$box xMin]] - $core_left}]
  set high [expr {[microns [$box xMax]] - $core_left}]
  set height [microns [$box getDY]]
  foreach name $names west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    dict set placeable $name [expr {[dict get $placeable $name] +
      [overlap $low $high $west $east] * $height}]
  }
}

# ----------------------------------------------------------------------------
# Cell area, counted where each cell's centre lies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_left}]
  set name [lindex $names [region_index $x]]
  set master [$inst getMaster]
  dict set cells $name [expr {[dict get $cells $name] +
    [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Congestion from a global route of the placed design
# ----------------------------------------------------------------------------

set congested 0
if {$stage eq "placed"} {
  set congestion_file $reports_dir/congestion.rpt
  file delete $congestion_file
  global_route -allow_congestion -verbose -congestion_report_file $congestion_file

  # The router writes the file only when some gcell is over capacity
  if {![file exists $congestion_file]} {
    close [open $congestion_file w]
  }
  set file [open $congestion_file]
  while {[gets $file line] >= 0} {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+),} $line -> x0 y0 x1]} {
      set name [lindex $names [region_index [expr {($x0 + $x1) / 2 - $core_left}]]]
      dict incr overflow $name
      incr congested
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $reports_dir/regions_$stage.rpt w]
puts $report [format "%-12s %8s %10s %10s %7s %10s %10s %10s" \
  region "x um" "rows um2" "cells um2" "fill" "plan um2" "needed" "congested"]
foreach name $names west [lrange $edges 0 end-1] {
  lassign [dict get $plan $name] plan_placeable plan_needed
  set rows [dict get $placeable $name]
  set area [dict get $cells $name]
  puts $report [format "%-12s %8.0f %10.0f %10.0f %6.1f%% %10.0f %10.0f %10d" \
    $name $west $rows $area [expr {100.0 * $area / $rows}] \
    $plan_placeable $plan_needed [dict get $overflow $name]]
}
puts $report [format "%-12s %8s %10.0f %10.0f %6.1f%% %10s %10s %10d" total "" \
  [tcl::mathop::+ {*}[dict values $placeable]] [tcl::mathop::+ {*}[dict values $cells]] \
  [expr {100.0 * [tcl::mathop::+ {*}[dict values $cells]] / [tcl::mathop::+ {*}[dict values $placeable]]}] \
  "" "" $congested]
close $report
puts [read [open $reports_dir/regions_$stage.rpt]]
