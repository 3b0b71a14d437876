# ----------------------------------------------------------------------------
# drop_count_eco.tcl        Logic ECO of the drop counters on release 1.0
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners start
set block [ord::get_db_block]

# ============================================================================
# Registers of the change
# ============================================================================

# Synthesis keeps every register under its RTL name, so the ECO finds its
# three sources there and takes the nets that their outputs drive
proc register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers match $pattern, one is needed"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst] drives no net"
  }
  return $net
}

set drop_register    [register {u_lane_deskew.drop$_DFF*}]
set abort_register   [register {u_lane_deskew.al_abort$_DFF*}]
set active_register  [register {u_shot_writer.active$_DFF*}]
set drop_net         [output_net $drop_register]
set abort_net        [output_net $abort_register]
set active_net       [output_net $active_register]

# ----------------------------------------------------------------------------
# Loads of the drop flag
# ----------------------------------------------------------------------------

# The scan input of the next flop in the chain stays on the register, and
# every other load is the drop counters' adder
set counter_loads {}
set scan_loads {}
foreach iterm [$drop_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_loads $iterm
  } else {
    lappend counter_loads $iterm
  }
}
if {[llength $counter_loads] == 0} {
  error "the drop flag drives no counter logic"
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isSequential] || [string match sg13g2_*df* $master] ||
                [string match sg13g2_dl* $master]}]
}

# The loads must reach the two drop counters and nothing else. The cone is
# followed forward through gates to the first registers.
proc cone_registers {iterms} {
  set registers [dict create]
  set gates [dict create]
  set queue {}
  foreach iterm $iterms {
    lappend queue [$iterm getInst]
  }
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [plain_name $inst]
    if {[is_register $inst] || [is_macro $inst]} {
      dict set registers $name 1
      continue
    }
    if {[dict exists $gates $name]} {
      continue
    }
    dict set gates $name 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend queue [$load getInst]
        }
      }
    }
  }
  return [list [dict keys $registers] [dict size $gates]]
}

lassign [cone_registers $counter_loads] cone_ends cone_gates
foreach name $cone_ends {
  if {![string match {u_shot_sequencer.drops_since*} $name] &&
      ![string match {u_shot_sequencer.drop_total*} $name]} {
    error "the drop flag's counter loads also reach $name"
  }
}
puts [format "drop flag: %d counter loads, %d scan loads, %d gates and %d registers in its cone" \
  [llength $counter_loads] [llength $scan_loads] $cone_gates [llength $cone_ends]]

# ============================================================================
# Gates of the change
# ============================================================================

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# An alignment drop of a shot that holds no input set (al_abort with active
# low) is the drop of a refused shot, counted already at its refusal:
#   refused = al_abort & !active, counted = drop & !refused
set gate_master [[ord::get_db] findMaster sg13g2_nor2b_1]

# A net and an instance of one name stop the netlist readers of sign-off, so
# each gate is named after its output net with the ending _gate
proc add_gate {name a b_n} {
  set inst [odb::dbInst_create $::block $::gate_master ${name}_gate]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm A] connect $a
  [$inst findITerm B_N] connect $b_n
  [$inst findITerm Y] connect $net
  return $inst
}

set refused_gate [add_gate eco1_refused_abort $active_net $abort_net]
set refused_net  [[$refused_gate findITerm Y] getNet]
set counted_gate [add_gate eco1_drop_counted $refused_net $drop_net]
set counted_net  [[$counted_gate findITerm Y] getNet]

foreach iterm $counter_loads {
  $iterm disconnect
  $iterm connect $counted_net
}

# ============================================================================
# Placement in free sites
# ============================================================================

# Fill is removed from the nearest run of free sites wide enough for the
# gate, in a row outside every region, and the gate takes its place. No other
# cell moves.
proc pin_centre {nets skip} {
  set x 0.0
  set y 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $skip || [$inst getPlacementStatus] eq "NONE"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc in_region {x y} {
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Fill cells by row, each row sorted by x
proc fill_rows {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  dict for {y cells} $rows {
    dict set rows $y [lsort -integer -index 0 $cells]
  }
  return $rows
}

# Nearest run of abutting fill cells at least as wide as the gate
proc free_run {rows width x y} {
  set best {}
  set best_distance inf
  dict for {row_y cells} $rows {
    if {abs($row_y - $y) >= $best_distance} {
      continue
    }
    set count [llength $cells]
    for {set first 0} {$first < $count} {incr first} {
      set run_x [lindex $cells $first 0]
      set run_end [lindex $cells $first 1]
      set last $first
      while {$run_end - $run_x < $width && $last + 1 < $count &&
             [lindex $cells [expr {$last + 1}] 0] == $run_end} {
        incr last
        set run_end [lindex $cells $last 1]
      }
      if {$run_end - $run_x < $width} {
        continue
      }
      if {[in_region $run_x $row_y] || [in_region [expr {$run_x + $width - 1}] $row_y]} {
        continue
      }
      set distance [expr {abs($run_x + $width / 2.0 - $x) + abs($row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $run_x $row_y [lrange $cells $first $last]]
      }
    }
  }
  if {$best eq {}} {
    error "no run of free sites of [microns $width] um"
  }
  return $best
}

set removed_fill {}
proc place_gate {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  lassign [pin_centre $nets $inst] x y
  set width [[$inst getMaster] getWidth]
  lassign [free_run [fill_rows] $width $x $y] run_x run_y run
  set orient [[lindex $run 0 2] getOrient]
  foreach cell $run {
    lappend ::removed_fill [plain_name [lindex $cell 2]] [[[lindex $cell 2] getMaster] getName]
    odb::dbInst_destroy [lindex $cell 2]
  }
  $inst setOrient $orient
  $inst setLocation $run_x $run_y
  $inst setPlacementStatus PLACED
  return [format "%-22s %-16s %10.2f %10.2f  %6.1f um from its pins' centre" [$inst getName] \
    [[$inst getMaster] getName] [microns $run_x] [microns $run_y] \
    [microns [expr {abs($run_x - $x) + abs($run_y - $y)}]]]
}

set placed {}
lappend placed [place_gate $refused_gate]
lappend placed [place_gate $counted_gate]

# The rest of the fill goes too, so that the release's repair and finish
# stages start from an unfilled layout, as they do in the release's own
# flow, and the finish stage fills the same sites as before
remove_fillers
connect_supplies
check_placement -verbose
write_db $results_dir/drop_count_placed.odb

# ============================================================================
# Incremental route of the touched nets
# ============================================================================

# Nets whose pins changed lose their wires and are routed afresh, and every
# other wire stays as it was
set rerouted [list $drop_net $abort_net $active_net $refused_net $counted_net]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/drop_count_drc.rpt -or_seed $route_seed -verbose 1
set markers [marker_count $reports_dir/drop_count_drc.rpt]
set antennas [check_antennas -report_file $reports_dir/drop_count_antennas.rpt]

# ============================================================================
# Report
# ============================================================================

set report [open $reports_dir/drop_count_eco.rpt w]
puts $report "cone of the drop flag: [llength $counter_loads] loads moved to eco1_drop_counted,\
[llength $scan_loads] scan load kept, $cone_gates gates unchanged, registers [lsort $cone_ends]"
puts $report ""
puts $report "cells added"
puts $report [join $placed "\n"]
puts $report ""
puts $report "cells removed (fill under the new gates, and the rest of the fill until the finish stage)"
foreach {name master} $removed_fill {
  puts $report [format "  %-40s %s" $name $master]
}
puts $report ""
puts $report "cells resized: none, cells moved: none"
puts $report ""
puts $report "nets routed again (the router may move neighbours too, which the comparison of the final DEF lists)"
foreach net $rerouted {
  puts $report [format "  %-40s %d pins" [$net getName] [llength [$net getITerms]]]
}
puts $report ""
puts $report [format "router markers %d, antenna violations %d" $markers $antennas]
close $report
puts [read [open $reports_dir/drop_count_eco.rpt]]

if {$markers > 0 || $antennas > 0} {
  error "the ECO route leaves $markers markers and $antennas antenna violations"
}
save_stage routed
