# ----------------------------------------------------------------------------
# check_floorplan.tcl       Placed design held to the floorplan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# The utilization is judged on the first global placement, as the plan
# defines it, and the chains on the placed design, once they are stitched
set stage $::env(CHECK_STAGE)
read_libraries
read_db $results_dir/$stage.odb

set block [ord::get_db_block]
set core [core_box]
set failures 0

proc judge {name passed detail} {
  if {$passed} {
    puts "PASS $::stage $name: $detail"
  } else {
    puts "FAIL $::stage $name: $detail"
    incr ::failures
  }
}

proc boxes_overlap {first second} {
  return [expr {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
                [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]}]
}

proc box_area {x0 y0 x1 y1} {
  return [expr {max(0, $x1 - $x0) * max(0, $y1 - $y0)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Each macro's box grown by its halo and cut to the core
set halo [dbu $macro_halo]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

judge settings [expr {$target_utilization == 0.52 && $macro_halo == 20.0}] \
  "utilization $target_utilization, halo $macro_halo um"
set chain_total 0
foreach {domain first count} $chain_domains {
  incr chain_total $count
}
judge chain_settings [expr {$chain_total == 17}] "$chain_total chains by domain"
set top_signal [lindex [split $signal_layers -] end]
set track_names [lmap {layer x y xo yo} $track_layers {set layer}]
judge layer_settings [expr {$top_signal eq "TopMetal1" && [lsearch $track_names TopMetal2] < 0 &&
  $strap_layer eq "TopMetal1"}] "signals up to $top_signal, straps on $strap_layer"

# ----------------------------------------------------------------------------
# Utilization of the plan
# ----------------------------------------------------------------------------

if {$stage eq "global_place"} {
  set cell_area 0
  foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }

  # Halos may overlap, so the blocked area is the union of the boxes
  set xs [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}]]]
  set blocked 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
          set blocked [expr {$blocked + [box_area $x0 $y0 $x1 $y1]}]
          break
        }
      }
    }
  }
  set free [expr {double([box_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]) - $blocked}]
  set utilization [expr {$cell_area / $free}]
  # The outline is fixed, so a release with less logic reads lower; one
  # with more must not exceed the plan by over a point
  judge utilization [expr {$utilization <= $target_utilization + 0.01}] \
    [format "%.1f%% of %.0f um2 free of macros and halos" [expr {100 * $utilization}] [microns [microns $free]]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc inner_pins_face {macro side} {
  set box [$macro getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr count
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  return [expr {$side eq "north" ? $sum / $count > $middle : $sum / $count < $middle}]
}

set rows [list \
  south $south_orient [concat $south_raw_row $south_irtx_row] \
  north $north_orient $north_row]
foreach {row orient wrappers} $rows {
  foreach wrapper $wrappers {
    set macro [find_macro $wrapper]
    set box [$macro getBBox]
    set faces [expr {$row eq "south" ? "north" : "south"}]
    set facing [expr {[inner_pins_face $macro $faces] ? $faces : "away"}]
    set flush [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    set on_grid [expr {([$box xMin] - [$core xMin]) % [dbu $site_width] == 0}]
    judge macro_$wrapper [expr {[$macro getOrient] eq $orient && $flush && $on_grid &&
        $facing eq $faces && [$macro getPlacementStatus] in {FIRM LOCKED}}] \
      "[$macro getOrient] [$macro getPlacementStatus], pins face $facing,\
       [expr {$flush ? "flush with" : "off"}] the $row edge,\
       [expr {$on_grid ? "on" : "off"}] the site grid"
  }
}
set east [find_macro [lindex $north_row end]]
judge macro_east_flush [expr {[[$east getBBox] xMax] == [$core xMax]}] "north row ends at the east edge"
judge macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"

set overlaps 0
foreach first $macros {
  foreach second $macros {
    if {$first ne $second && [boxes_overlap [$first getBBox] [$second getBBox]]} {
      incr overlaps
    }
  }
}
judge macro_overlap [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------

# Every register on an SRAM's read data sits within six rows past the halo,
# on the side that the pins face, and within the macro's span
if {$stage eq "placed"} {
  set reach [expr {$halo + 6 * [dbu $row_height]}]
  set far {}
  set registers 0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} {
          continue
        }
        incr registers
        set cell [[$load getInst] getBBox]
        set gap [expr {max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax])}]
        if {$gap > $reach || [$cell xMin] < [$box xMin] - $halo || [$cell xMax] > [$box xMax] + $halo} {
          lappend far [plain_name [$load getInst]]
        }
      }
    }
  }
  judge read_registers [expr {$registers > 0 && [llength $far] == 0}] \
    "[llength $far] of $registers read registers away from their SRAM [lrange $far 0 3]"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Global placement is not legal yet, so halos are judged once cells sit in rows
if {$stage eq "placed"} {
  set intruders {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend intruders [plain_name $inst]
        break
      }
    }
  }
  judge halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside a macro halo [lrange $intruders 0 4]"
}

set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
judge placed [expr {$unplaced == 0}] "$unplaced cells without a place"

# ----------------------------------------------------------------------------
# Lane fence
# ----------------------------------------------------------------------------

proc inside_region {inst boxes} {
  set box [$inst getBBox]
  foreach region_box $boxes {
    if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
        [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
      return 1
    }
  }
  return 0
}

# Members must be in the fence group at every stage, and inside its boxes once
# placement is legal
set region [$block findRegion $fence_name]
if {$region eq "NULL" || [$region getRegionType] ne "EXCLUSIVE"} {
  judge fence 0 "no exclusive region $fence_name"
} else {
  set boxes [$region getBoundaries]
  set strays {}
  set outside {}
  foreach inst $cells {
    set member 0
    foreach pattern $fence_patterns {
      if {[string match $pattern [plain_name $inst]]} {
        set member 1
        break
      }
    }
    set inside [inside_region $inst $boxes]
    if {$member && ([$inst getGroup] eq "NULL" || ($stage eq "placed" && !$inside))} {
      lappend strays [plain_name $inst]
    }
    if {$stage eq "placed" && !$member && [$inst getGroup] eq "NULL" && $inside} {
      lappend outside [plain_name $inst]
    }
  }
  judge fence_members [expr {[llength $strays] == 0}] \
    "[llength $strays] lane FIFO, synchronizer or lane clock cells outside the fence group or boxes [lrange $strays 0 3]"
  if {$stage eq "placed"} {
    judge fence_exclusive [expr {[llength $outside] == 0}] \
      "[llength $outside] other cells inside the fence [lrange $outside 0 3]"
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spares are added after the first global placement. Each lane end's group
# lies in the fence as a member of its group, every other group outside it,
# every gate input and flip-flop data or reset pin is on a tie, and no gate
# output is connected.
if {$stage eq "placed" && $region ne "NULL"} {
  set scan_masters [dict values $scan_twins]
  set group_size 0
  foreach {kind master count} $spare_kinds {
    incr group_size $count
    dict set spare_masters $kind $master
  }
  set spare_count 0
  set misplaced {}
  set loose {}
  foreach inst $cells {
    set name [plain_name $inst]
    if {![regexp {^spare_(.+)_g\d+_([a-z0-9]+)_\d+$} $name -> unit kind]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match tie* $kind]} {
      continue
    }
    incr spare_count
    if {![dict exists $spare_masters $kind] || [dict get $spare_masters $kind] ne $master} {
      lappend loose "$name is $master"
      continue
    }
    set lane_end [dict exists $spare_lane_units $unit]
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq $fence_name}]
    if {$lane_end != $member || $lane_end != [inside_region $inst $boxes]} {
      lappend misplaced $name
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$master ni $scan_masters && $net ne "NULL"} {
          lappend loose "$name/$pin drives a net"
        }
        continue
      }
      if {$pin in {CLK SCE SCD}} {
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        lappend loose "$name/$pin not tied"
      }
    }
    if {$master in $scan_masters && $lane_end &&
        [clock_domain [[$inst findITerm CLK] getNet]] ne $unit} {
      lappend loose "$name clocked off $unit"
    }
  }
  judge spare_count [expr {$spare_count == $spare_groups * $group_size}] \
    "$spare_count spare cells in $spare_groups groups of $group_size"
  judge spare_fence [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] spares on the wrong side of the fence or out of its group [lrange $misplaced 0 3]"
  judge spare_pins [expr {[llength $loose] == 0}] "[llength $loose] spare pins amiss [lrange $loose 0 3]"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

set expected {}
foreach name [concat {*}$lane_groups] { dict set expected $name south }
foreach name $record_pins { dict set expected $name north }
foreach name $west_pins { dict set expected $name west }
foreach name $east_pins { dict set expected $name east }

set misplaced {}
set high_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $expected $name] || [pin_edge $bterm] ne [dict get $expected $name]} {
    lappend misplaced $name
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        lappend high_layers "$name on $layer"
      }
    }
  }
}
judge pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
judge pin_layers [expr {[llength $high_layers] == 0}] "[llength $high_layers] pins off the routing layers"

set lane_order {}
foreach group $lane_groups {
  set xs [lmap name $group {[[$block findBTerm $name] getBBox] xMin}]
  set clock [lsearch -inline $group lane_clk*]
  set clock_x [[[$block findBTerm $clock] getBBox] xMin]
  set sorted [lsort -integer $xs]
  lappend lane_order [lindex $sorted 0]
  judge lane_group_$clock [expr {$clock_x == [lindex $sorted [expr {[llength $sorted] / 2}]]}] \
    "clock in the middle of its group"
}
judge lane_order [expr {$lane_order eq [lsort -integer $lane_order]}] "lane groups west to east"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

proc has_via_in {net layer box} {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [boxes_overlap $shape $box]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq $layer} {
          return 1
        }
      }
    }
  }
  return 0
}

set loose {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $wanted || ![has_via_in $net Metal4 [$iterm getBBox]]} {
      lappend loose "[plain_name $macro]/[[$iterm getMTerm] getName]"
    }
  }
}
judge macro_supply [expr {[llength $loose] == 0}] "[llength $loose] supply pins off the grid [lrange $loose 0 3]"

set top_metal2 0
foreach net [list [$block findNet $power_net] [$block findNet $ground_net]] {
  if {$net eq "NULL"} {
    incr top_metal2
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {!([$shape isVia]) && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL" && [[$via getTopLayer] getName] eq "TopMetal2"} {
          incr top_metal2
        }
      }
    }
  }
}
set top_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal2]]
judge top_metal2 [expr {$top_metal2 == 0 && $top_tracks eq "NULL"}] \
  "$top_metal2 grid shapes on TopMetal2, [expr {$top_tracks eq "NULL" ? "no" : "some"}] tracks there"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
set plain_flops 0
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    incr plain_flops
  } elseif {$master in $scan_masters} {
    incr scan_flops
  }
}
judge scan_swap [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops left plain"

# Loads reached from a net through buffers and inverters, each with the number
# of inversions on the way; repair may split a scan net behind an inverter pair
proc buffered_loads {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set inverting [string match sg13g2_inv_* $master]
      set output [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[buffered_loads $output [expr {$inversions + $inverting}]]
      }
    } else {
      lappend loads [list $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $inversions]
  }
  return $loads
}

if {$stage eq "placed"} {
  set chained 0
  foreach {domain first count} $chain_domains {
    for {set chain $first} {$chain < $first + $count} {incr chain} {
      set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
      set length 0
      set foreign 0
      set last ""
      set problem ""
      while {$problem eq ""} {
        set next ""
        set out ""
        foreach entry [buffered_loads $net] {
          lassign $entry load inversions
          if {$inversions % 2} {
            continue
          }
          if {[string match *BTerm* $load]} {
            if {[$load getName] eq "$scan_out_port\[$chain\]"} {
              set out $load
            }
          } elseif {[[$load getMTerm] getName] eq "SCD"} {
            if {$next ne ""} {
              set problem "forks"
            }
            set next [$load getInst]
          }
        }
        if {$out ne ""} {
          break
        }
        if {$next eq ""} {
          set problem "ends at no port"
          break
        }
        if {[clock_domain [[$next findITerm CLK] getNet]] ne $domain} {
          incr foreign
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$length > 100000} {
          set problem "loops"
        }
      }
      incr chained $length
      set first_stage [expr {$last ne "" && [string match $sync_first_stage [plain_name $last]]}]
      judge chain_$chain [expr {$problem eq "" && $length > 0 && $foreign == 0 && !$first_stage}] \
        "$domain, $length flops, $foreign from other domains[expr {$first_stage ? ", ends on a first stage" : ""}] $problem"
    }
  }
  judge chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"
}

puts "[expr {$failures ? "FAIL" : "PASS"}] $stage: $failures failed"
if {$failures} {
  exit 1
}
