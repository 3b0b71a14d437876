# ----------------------------------------------------------------------------
# spares.tcl                Spare cell groups for metal-only changes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Without constraints: nothing here is timed
load_stage gate_clones 0

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [core_box]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

set fence_region [$block findRegion $fence_name]
set fence_group  [$block findGroup $fence_name]
lassign [lmap box [$fence_region getBoundaries] {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}] fence_box
lassign $fence_box fence_x0 fence_y0 fence_x1 fence_y1

# ============================================================================
# Cells by unit
# ============================================================================

# Only registers and macros keep their unit's path, so each numbered cell is
# given the unit of the nearest named cell in its fan-out: a breadth-first
# walk from the named cells back through the drivers of their inputs, each
# net taken once. Logic between two units goes with the one that registers it.
set units [concat $spare_units $spare_lane_units]
set queue {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    continue
  }
  set name [plain_name $inst]
  foreach {unit pattern} $units {
    if {[string match $pattern $name]} {
      set owner([$inst getId]) $unit
      lappend queue $inst
      break
    }
  }
}

set head 0
while {$head < [llength $queue]} {
  set inst [lindex $queue $head]
  incr head
  set unit $owner([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists walked([$net getId])]} {
      continue
    }
    set walked([$net getId]) 1
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {![is_macro $source] && ![info exists owner([$source getId])]} {
      set owner([$source getId]) $unit
      lappend queue $source
    }
  }
}

# ----------------------------------------------------------------------------
# Density by unit at the first global placement
# ----------------------------------------------------------------------------

# Cell area of each unit in square bins, counted where each cell's centre
# lies, and the clock domain that most of the unit's registers belong to
set scan_masters [dict values $scan_twins]
foreach {unit pattern} $units {
  set unit_area($unit) 0.0
  set domain_votes($unit) [dict create]
}
foreach inst [$block getInsts] {
  if {![info exists owner([$inst getId])]} {
    continue
  }
  set unit $owner([$inst getId])
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  set column [expr {int(([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $core_x) / $spare_bin)}]
  set row [expr {int(([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_y) / $spare_bin)}]
  set key $column,$row
  if {![info exists density($unit,$key)]} {
    set density($unit,$key) 0.0
    lappend bins($unit) $key
  }
  set density($unit,$key) [expr {$density($unit,$key) + $area}]
  set unit_area($unit) [expr {$unit_area($unit) + $area}]
  if {[[$inst getMaster] getName] in $scan_masters} {
    dict incr domain_votes($unit) [clock_domain [[$inst findITerm CLK] getNet]]
  }
}

# The heaviest logic of a unit is where its cell area, summed over a window
# of bins around each bin, is largest
proc heaviest_bins {unit} {
  global density bins spare_window spare_bin core_x core_y
  set ranked {}
  foreach key $bins($unit) {
    lassign [split $key ,] column row
    set sum 0.0
    for {set dx -$spare_window} {$dx <= $spare_window} {incr dx} {
      for {set dy -$spare_window} {$dy <= $spare_window} {incr dy} {
        set near $unit,[expr {$column + $dx}],[expr {$row + $dy}]
        if {[info exists density($near)]} {
          set sum [expr {$sum + $density($near)}]
        }
      }
    }
    lappend ranked [list [expr {$core_x + ($column + 0.5) * $spare_bin}] \
      [expr {$core_y + ($row + 0.5) * $spare_bin}] $sum]
  }
  return [lsort -real -decreasing -index 2 $ranked]
}

# ============================================================================
# Group sites
# ============================================================================

set group_half [expr {$spare_row_width / 2.0 + 2 * $site_width}]

proc on_rows {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] &&
        [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc clear_of_fence {x y} {
  global fence_x0 fence_y0 fence_x1 fence_y1 group_half row_height
  return [expr {$x + $group_half < $fence_x0 || $x - $group_half > $fence_x1 ||
                $y - 2 * $row_height > $fence_y1}]
}

proc inside_fence {x y} {
  global fence_x0 fence_y0 fence_x1 fence_y1 group_half row_height
  return [expr {$x - $group_half > $fence_x0 && $x + $group_half < $fence_x1 &&
                $y - 2 * $row_height > $fence_y0 && $y + 2 * $row_height < $fence_y1}]
}

# A group needs three rows around its centre, all on rows
proc fits_rows {x y} {
  global group_half row_height
  foreach dx [list -$group_half $group_half] {
    foreach dy [list [expr {-$row_height}] 0 $row_height] {
      if {![on_rows [expr {$x + $dx}] [expr {$y + $dy}]]} {
        return 0
      }
    }
  }
  return 1
}

proc far_from {x y sites spacing} {
  foreach site $sites {
    lassign $site sx sy
    if {hypot($x - $sx, $y - $sy) < $spacing} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Groups by unit
# ----------------------------------------------------------------------------

# Each lane end gets one group in the fence; the core groups are shared by
# cell area, at least one a unit, the rest by largest remainder
set lane_count [expr {[llength $spare_lane_units] / 2}]
set core_groups [expr {$spare_groups - $lane_count}]
set core_area 0.0
foreach {unit pattern} $spare_units {
  set core_area [expr {$core_area + $unit_area($unit)}]
}
set remainders {}
set given 0
foreach {unit pattern} $spare_units {
  set ideal [expr {$core_groups * $unit_area($unit) / $core_area}]
  set wanted($unit) [expr {max(1, int($ideal))}]
  incr given $wanted($unit)
  lappend remainders [list $unit [expr {$ideal - $wanted($unit)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $core_groups} {
    break
  }
  incr wanted([lindex $entry 0])
  incr given
}
if {$given != $core_groups} {
  error "core groups shared as $given of $core_groups"
}

# Sites are taken in rounds, one a unit in each, from the unit's heaviest
# bins down. A bin closer than the spacing to a chosen site is passed over,
# so groups of one unit spread over its area. A unit that runs out of bins
# goes on with a smaller spacing of its own.
set sites {}
foreach {unit pattern} $spare_units {
  set ranked($unit) [heaviest_bins $unit]
  set taken($unit) 0
  set spacing($unit) $spare_spacing
}
set order [lsort -command {apply {{a b} {expr {$::wanted($b) - $::wanted($a)}}}} \
  [dict keys $spare_units]]
while {[llength $sites] < $core_groups} {
  foreach unit $order {
    if {$taken($unit) >= $wanted($unit)} {
      continue
    }
    set found 0
    foreach bin $ranked($unit) {
      lassign $bin x y
      if {[clear_of_fence $x $y] && [far_from $x $y $sites $spacing($unit)] && [fits_rows $x $y]} {
        lappend sites [list $x $y $unit]
        incr taken($unit)
        set found 1
        break
      }
    }
    if {!$found} {
      set spacing($unit) [expr {$spacing($unit) * 0.75}]
      if {$spacing($unit) < $spare_bin / 2} {
        error "no room for the groups of $unit"
      }
      puts [format "spare spacing of %s shrunk to %.1f um" $unit $spacing($unit)]
    }
  }
}

foreach {unit pattern} $spare_lane_units {
  set found 0
  foreach bin [heaviest_bins $unit] {
    lassign $bin x y
    if {[inside_fence $x $y] && [fits_rows $x $y]} {
      lappend sites [list $x $y $unit]
      set found 1
      break
    }
  }
  if {!$found} {
    error "no site in the fence for the $unit group"
  }
}

# ============================================================================
# Cells
# ============================================================================

# Group flip-flops take their domain's clock where its mux leaves it (after
# the test mux), so that the tree builder puts them on a leaf of that tree,
# and the scan tie-off until the chains are stitched
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_tie_net [$block findNet scan_tie_low]
if {$scan_tie_net eq "NULL"} {
  error "no net scan_tie_low: the flip-flops are stitched already"
}
foreach {root domain} $domain_roots {
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $root} {
      set clock_net($domain) [[$inst findITerm X] getNet]
    }
  }
  if {![info exists clock_net($domain)]} {
    error "no clock mux $root"
  }
}

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Tie cells of one level, each with at most the tie fanout of loads
proc tie_pins {prefix kind pins} {
  set master [$::db findMaster sg13g2_tie$kind]
  set output [expr {$kind eq "lo" ? "L_LO" : "L_HI"}]
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $::block $master ${prefix}_tie${kind}_$index]
    set net [odb::dbNet_create $::block ${prefix}_tie_${kind}_net_$index]
    [$tie findITerm $output] connect $net
    foreach pin [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $pin connect $net
    }
    $net setDoNotTouch 1
    $tie setDoNotTouch 1
    lappend ties $tie
    incr index
  }
  return $ties
}

# Cells of a group in three rows of about the row width around the site,
# widest first; detailed placement makes them legal
proc place_group {insts x y} {
  global core_x core_y row_height site_width spare_row_width
  set base [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height - $row_height}]
  set left [expr {$core_x + round(($x - $spare_row_width / 2.0 - $core_x) / $site_width) * $site_width}]
  set cursor $left
  set row 0
  foreach inst [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $insts] {
    set width [master_width $inst]
    if {$cursor > $left && $cursor + $width > $left + $spare_row_width && $row < 2} {
      incr row
      set cursor $left
    }
    $inst setLocation [dbu $cursor] [dbu [expr {$base + $row * $row_height}]]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
  }
}

# A lane end's group is on its lane's clock; any other takes the domain of
# most of its unit's registers
proc unit_domain {unit} {
  if {[dict exists $::spare_lane_units $unit]} {
    return $unit
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $::domain_votes($unit)] 0]
}

set report [open $reports_dir/spares.rpt w]
puts $report [format "%-6s %-16s %-8s %9s %9s %6s %5s" group unit domain "x um" "y um" cells ties]
set group_index 0
set cell_total 0
set tie_total 0
foreach site $sites {
  lassign $site x y unit
  set domain [unit_domain $unit]
  if {$domain eq ""} {
    error "unit $unit has no registers to give its group a clock"
  }
  set prefix [format "spare_%s_g%02d" $unit $group_index]

  set cells {}
  set gates {}
  set low_pins {}
  set high_pins {}
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      lappend cells $inst
      if {$master_name in $scan_masters} {
        [$inst findITerm CLK] connect $clock_net($domain)
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $scan_tie_net
        lappend high_pins [$inst findITerm D] [$inst findITerm RESET_B]
      } else {
        foreach pin [input_pins $master] {
          lappend low_pins [$inst findITerm $pin]
        }
        lappend gates $inst
      }
    }
  }
  set ties [concat [tie_pins $prefix lo $low_pins] [tie_pins $prefix hi $high_pins]]

  # Repair must neither resize the gates nor split their ties. The
  # flip-flops stay free, since the tree builder stops at a dont_touch sink.
  foreach inst $gates {
    $inst setDoNotTouch 1
  }

  set members [concat $cells $ties]
  if {[dict exists $spare_lane_units $unit]} {
    foreach inst $members {
      $fence_group addInst $inst
    }
  }
  place_group $members $x $y
  puts $report [format "%-6d %-16s %-8s %9.1f %9.1f %6d %5d" $group_index $unit $domain \
    [expr {$x - $core_x}] [expr {$y - $core_y}] [llength $cells] [llength $ties]]
  incr cell_total [llength $cells]
  incr tie_total [llength $ties]
  incr group_index
}
puts $report ""
puts $report [format "%-16s %12s %8s %7s" unit "area um2" domain groups]
foreach {unit pattern} $units {
  set domain [unit_domain $unit]
  set count [llength [lsearch -all -index 2 $sites $unit]]
  puts $report [format "%-16s %12.0f %8s %7d" $unit $unit_area($unit) $domain $count]
}
puts $report ""
puts $report [format "%-24s %8d" "spare groups" $group_index]
puts $report [format "%-24s %8d" "spare cells" $cell_total]
puts $report [format "%-24s %8d" "spare tie cells" $tie_total]
puts $report [format "%-24s %8d" "instances before" [expr {[llength [$block getInsts]] - $cell_total - $tie_total}]]
puts $report [format "%-24s %8.1f um" "least group spacing" \
  [tcl::mathfunc::min {*}[lmap {unit pattern} $spare_units {set spacing($unit)}]]]
close $report
puts [read [open $reports_dir/spares.rpt]]

global_connect

save_stage spares
