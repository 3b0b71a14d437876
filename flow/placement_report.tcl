# ----------------------------------------------------------------------------
# placement_report.tcl      Capture and record registers against their pins
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# ============================================================================
# Read-data capture registers
# ============================================================================

# Distance of each wrapper's read-data registers from their macro's outline
foreach macro [$block getInsts] {
  if {![string match *.u_mem [plain $macro]]} {
    continue
  }
  set wrapper [string range [plain $macro] 0 end-6]
  set box [$macro getBBox]
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "${wrapper}.q\\\[*" [plain $inst]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set farthest [expr {max($farthest, ($dx + $dy) / $units)}]
    incr count
  }
  puts [format "%-12s %3d capture registers, farthest %.1f um from the macro" $wrapper $count $farthest]
}

# ============================================================================
# Record FIFO
# ============================================================================

set top [[$block getDieArea] yMax]
set farthest 0.0
set register_x {}
foreach inst [$block getInsts] {
  if {[string match "u_record_out.*" [plain $inst]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, ($top - $y) / $units)}]
    lappend register_x [expr {$x / $units}]
  }
}
set pin_x {}
foreach port [$block getBTerms] {
  if {[string match rec_* [$port getName]]} {
    foreach pin [$port getBPins] {
      lappend pin_x [expr {[[$pin getBBox] xMin] / $units}]
    }
  }
}
puts [format "record FIFO  %3d registers, farthest %.1f um below the north edge, x %.0f to %.0f um;\
  record pins x %.0f to %.0f um" [llength $register_x] $farthest [tcl::mathfunc::min {*}$register_x] \
  [tcl::mathfunc::max {*}$register_x] [tcl::mathfunc::min {*}$pin_x] [tcl::mathfunc::max {*}$pin_x]]

# ============================================================================
# Spare cells
# ============================================================================

# Spares by region of the plan, the lane gap split into the fence and the
# corner above it, by row band and by the unit whose logic they serve
source [file join [file dirname [info script]] settings.tcl]

set core [$block getCoreArea]
set names {}
set edges {}
foreach {name west area needed} $plan_regions {
  lappend names $name
  lappend edges $west
}
set kinds [lmap {kind master count} $spare_kinds {set kind}]
set bands {south middle north}
set band_height [expr {[$core dy] / 3.0}]

set regions [concat [lrange $names 0 1] lane_fence above_fence [lrange $names 3 end]]
foreach region $regions {
  foreach kind $kinds {
    set spares($region,$kind) 0
  }
  set groups($region) {}
}
set unit_counts {}
set band_counts [dict create south 0 middle 0 north 0]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(g\d+)_([a-z0-9]+)_\d+$} [plain $inst] -> unit group kind] || $kind ni $kinds} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  set region [lindex $names 0]
  foreach name $names west $edges {
    if {$x >= $west} {
      set region $name
    }
  }
  if {$region eq "lane_fence"} {
    set in_fence [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $fence_name}]
    set region [expr {$in_fence ? "lane_fence" : "above_fence"}]
  }
  incr spares($region,$kind)
  if {$group ni $groups($region)} {
    lappend groups($region) $group
  }
  dict incr unit_counts $unit
  dict incr band_counts [lindex $bands [expr {min(2, int($y / $band_height))}]]
}

puts [format "spare cells  %-12s %s %6s %7s" region [join [lmap kind $kinds {format %6s $kind}] ""] total groups]
set totals [dict create]
foreach region $regions {
  set sum 0
  foreach kind $kinds {
    incr sum $spares($region,$kind)
    dict incr totals $kind $spares($region,$kind)
  }
  puts [format "spare cells  %-12s %s %6d %7d" $region \
    [join [lmap kind $kinds {format %6d $spares($region,$kind)}] ""] $sum [llength $groups($region)]]
}
puts [format "spare cells  %-12s %s %6d" total [join [lmap kind $kinds {format %6d [dict get $totals $kind]}] ""] \
  [tcl::mathop::+ {*}[dict values $totals]]]
puts "spare cells  by row band, south to north: [join [lmap band $bands {format "%s %d" $band [dict get $band_counts $band]}] {, }]"
puts "spare cells  by unit: [join [lmap {unit number} [lsort -stride 2 -index 1 -integer -decreasing $unit_counts] {format "%s %d" $unit $number}] {, }]"
