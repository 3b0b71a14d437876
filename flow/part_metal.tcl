# ----------------------------------------------------------------------------
# part_metal.tcl            RANGE_SCALE reset of the 125 MHz part in metal
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners start
set block [ord::get_db_block]

# Reset values of release 2.2 and of the part
set base_reset      85423
set part_reset      78589
set register        u_reg_bank.range_scale
set register_width  17

# Layers that the change may draw on; every other layer stays as it was
set change_layers   Metal1-Metal4
set held_layers     {Metal5 Via4 TopMetal1 TopVia1 TopMetal2 TopVia2}

# ============================================================================
# Queries
# ============================================================================

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_pin {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    error "[$inst getName] has [llength $outputs] outputs, one expected"
  }
  return [lindex $outputs 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no cell driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# The chain's next scan input, or the chain's output port, stays on the
# flip-flop's output
proc is_scan_load {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

proc the_flip_flop {bit} {
  set prefix "$::register\\\[$bit\\\]\$"
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] flip-flops named [escaped $prefix]*, one expected"
  }
  set ff [lindex $found 0]
  foreach pin {D Q SCD SCE RESET_B CLK} {
    if {[$ff findITerm $pin] eq "NULL"} {
      error "[$ff getName] ([[$ff getMaster] getName]) has no pin $pin"
    }
  }
  return $ff
}

proc placement_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# ============================================================================
# Spare inverters
# ============================================================================

# A spare serves only where a bit lacks its own inverter. It is free while
# its input is tied and its output open.
proc free_spare_inverters {} {
  set free {}
  foreach inst [$::block getInsts] {
    if {![string match spare_*_inv_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" && $input ne "NULL" && [string match *_tie_lo_net_* [$input getName]]} {
      lappend free $inst
    }
  }
  return $free
}

proc nearest_spare {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach spare [free_spare_inverters] {
    if {$spare in $::spares_used} {
      continue
    }
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare inverter left for [$inst getName]"
  }
  lappend ::spares_used $best
  return $best
}

# ============================================================================
# Plan of each changed bit
# ============================================================================

# Each flip-flop resets to 0, so a bit that resets to 1 is stored inverted.
# Release 2.2 then drives the data pin straight from the hold and load gate
# and feeds the readers through an inverter after the output; a bit that
# resets to 0 has that inverter ahead of the data pin. Reversing a bit moves
# its own inverter across the flip-flop.
# Bits that take spare inverters, by an engineer's decision after this
# script stopped on them
set spare_bits {}
if {[info exists ::env(PART_SPARE_BITS)]} {
  set spare_bits $::env(PART_SPARE_BITS)
}
set spares_used {}
set plans {}
for {set bit 0} {$bit < $register_width} {incr bit} {
  set before [expr {($base_reset >> $bit) & 1}]
  set after [expr {($part_reset >> $bit) & 1}]
  if {$before == $after} {
    continue
  }
  set ff [the_flip_flop $bit]
  set d_pin [$ff findITerm D]
  set q_pin [$ff findITerm Q]
  set d_net [$d_pin getNet]
  set q_net [$q_pin getNet]
  if {[llength [net_loads $d_net]] != 1} {
    error "[$ff getName]: its data net [$d_net getName] has other loads"
  }
  set readers {}
  set scan {}
  foreach iterm [net_loads $q_net] {
    if {[is_scan_load $iterm]} {
      lappend scan $iterm
    } else {
      lappend readers $iterm
    }
  }
  if {[llength $scan] + [llength [$q_net getBTerms]] == 0} {
    error "[$ff getName]: no scan load on its output net [$q_net getName]"
  }

  set spare_bit [expr {$bit in $spare_bits}]
  if {!$spare_bit && $before == 1} {
    # Stored inverted: the one reader is the output inverter
    if {[llength $readers] != 1 || ![is_inverter [[lindex $readers 0] getInst]]} {
      error "[$ff getName] resets to 1 in release 2.2 but its output feeds\
        [llength $readers] readers, not one inverter; list bit $bit in PART_SPARE_BITS\
        to use spare inverters"
    }
    set inverter [[lindex $readers 0] getInst]
    set inverted_net [[output_pin $inverter] getNet]
    set readers [net_loads $inverted_net]
    if {[llength [$inverted_net getBTerms]] > 0} {
      error "[$ff getName]: its inverted output leaves the block"
    }
    set gate [[net_driver $d_net] getInst]
    set nets [list $d_net $inverted_net $q_net]
    set moves [list [list [$inverter findITerm A] $d_net] [list $d_pin $inverted_net]]
    foreach reader $readers {
      lappend moves [list $reader $q_net]
    }
    set inverters [list $inverter]
    set kind "1 to 0"
  } elseif {!$spare_bit} {
    # Stored true: the data pin's driver is the inverter, fed by the gate alone
    set inverter [[net_driver $d_net] getInst]
    if {![is_inverter $inverter]} {
      error "[$ff getName] resets to 0 in release 2.2 but its data pin is driven by\
        [[$inverter getMaster] getName], not an inverter; list bit $bit in PART_SPARE_BITS\
        to use spare inverters"
    }
    set gate_net [[$inverter findITerm A] getNet]
    if {[llength [net_loads $gate_net]] != 1} {
      error "[$ff getName]: the net ahead of its inverter, [$gate_net getName], has other loads"
    }
    set gate [[net_driver $gate_net] getInst]
    set nets [list $gate_net $q_net $d_net]
    set moves [list [list $d_pin $gate_net] [list [$inverter findITerm A] $q_net]]
    foreach reader $readers {
      lappend moves [list $reader $d_net]
    }
    set inverters [list $inverter]
    set kind "0 to 1"
  } else {
    # Two spare inverters, one ahead of the data pin and one between the
    # output and the readers, reverse any bit whatever its structure
    set ahead [nearest_spare $ff]
    set behind [nearest_spare $ff]
    set gate [[net_driver $d_net] getInst]
    set data_net [odb::dbNet_create $block "part_spare_d_$bit"]
    set read_net [odb::dbNet_create $block "part_spare_q_$bit"]
    set nets [list $d_net $q_net $data_net $read_net \
      [[$ahead findITerm A] getNet] [[$behind findITerm A] getNet]]
    set moves [list [list [$ahead findITerm A] $d_net] [list [$ahead findITerm Y] $data_net] \
      [list $d_pin $data_net] [list [$behind findITerm A] $q_net] [list [$behind findITerm Y] $read_net]]
    foreach reader $readers {
      lappend moves [list $reader $read_net]
    }
    set inverters [list $ahead $behind]
    set kind [expr {$before ? "1 to 0, spares" : "0 to 1, spares"}]
  }
  if {[llength $readers] == 0} {
    error "[$ff getName] has no reader"
  }
  lappend plans [dict create bit $bit kind $kind ff $ff inverters $inverters gate $gate \
    nets $nets moves $moves readers [lmap reader $readers {pin_name $reader}] \
    scan [lmap iterm $scan {pin_name $iterm}] \
    distance [lmap inverter $inverters {expr {abs([lindex [$inverter getLocation] 0] - [lindex [$ff getLocation] 0]) +
                    abs([lindex [$inverter getLocation] 1] - [lindex [$ff getLocation] 1])}}]]
}
if {[llength $plans] != 10} {
  error "[llength $plans] bits planned, 10 expected"
}

# ============================================================================
# Timing of the touched paths
# ============================================================================

# Paths into each changed flip-flop's data pin and out of it, which cross
# every touched net, at both corners
proc path_slack {delay scene args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc touched_timing {} {
  set figures [dict create]
  foreach plan $::plans {
    set name [[dict get $plan ff] getName]
    foreach {side option pin} [list into -to D out_of -from CLK] {
      set target [get_pins "$name/$pin"]
      foreach {check delay} {setup max hold min} {
        foreach scene {slow fast} {
          dict set figures [dict get $plan bit] $side $check $scene \
            [path_slack $delay $scene $option $target]
        }
      }
    }
  }
  return $figures
}

time_on_extraction part_start
set timing_before [touched_timing]

# ============================================================================
# Change
# ============================================================================

set placed_before [placement_state]
global_route -start_incremental

# Spare gates and their tie nets are dont_touch, which also bars
# reconnecting their pins, so the mark is lifted for the move and set again
# after it
foreach plan $plans {
  foreach move [dict get $plan moves] {
    lassign $move iterm net
    set objects [list [$iterm getInst] $net]
    if {[$iterm getNet] ne "NULL"} {
      lappend objects [$iterm getNet]
    }
    set held [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $objects mark $held {
      $object setDoNotTouch $mark
    }
  }
}

# Pins only: a cell added, removed, moved, resized or turned stops the stage
set placed_after [placement_state]
foreach name [dict keys $placed_before] {
  if {![dict exists $placed_after $name]} {
    error "the change removed $name"
  }
  if {[dict get $placed_before $name] ne [dict get $placed_after $name]} {
    error "the change altered $name: [dict get $placed_before $name] -> [dict get $placed_after $name]"
  }
}
foreach name [dict keys $placed_after] {
  if {![dict exists $placed_before $name]} {
    error "the change added $name"
  }
}

# ============================================================================
# Route of the touched nets
# ============================================================================

# Only the touched nets lose their wires, and they are routed on the lower
# four metals, so that the held layers' masks stay as they are
set touched {}
foreach plan $plans {
  foreach net [dict get $plan nets] {
    if {$net ni $touched} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  if {[$net getSigType] ne "SIGNAL"} {
    error "touched net [$net getName] is of type [$net getSigType]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $change_layers
global_route -end_incremental
detailed_route -output_drc $reports_dir/part_metal_drc.rpt -or_seed $route_seed -verbose 1
set markers [marker_count $reports_dir/part_metal_drc.rpt]
set antennas [check_antennas -report_file $reports_dir/part_metal_antennas.rpt]

# ============================================================================
# Final database
# ============================================================================

file mkdir $final_dir
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
save_stage final

# The router moves no cell, which the placement taken again must show
set placed_final [placement_state]
set cell_changes [dict create added 0 removed 0 moved 0]
foreach name [dict keys $placed_before] {
  if {![dict exists $placed_final $name]} {
    dict incr cell_changes removed
  } elseif {[dict get $placed_before $name] ne [dict get $placed_final $name]} {
    dict incr cell_changes moved
  }
}
foreach name [dict keys $placed_final] {
  if {![dict exists $placed_before $name]} {
    dict incr cell_changes added
  }
}

detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set final_markers [marker_count $reports_dir/final_drc.rpt]
time_on_extraction part_final
set timing_after [touched_timing]
report_slack_by_clock $reports_dir/final_slack.rpt

# ============================================================================
# Report
# ============================================================================

set report [open $reports_dir/part_metal.rpt w]
puts $report [format "RANGE_SCALE reset %d -> %d, %d bits changed" $base_reset $part_reset [llength $plans]]
puts $report ""
puts $report [format "%-4s %-15s %-40s %-14s %-10s %s" bit change flip-flop inverter um nets]
foreach plan $plans {
  puts $report [format "%-4d %-15s %-40s %-14s %-10s %s" [dict get $plan bit] [dict get $plan kind] \
    [[dict get $plan ff] getName] [join [lmap inst [dict get $plan inverters] {$inst getName}] ,] \
    [join [lmap distance [dict get $plan distance] {format %.1f [microns $distance]}] ,] \
    [join [lmap net [dict get $plan nets] {$net getName}] " "]]
  puts $report "     readers [join [dict get $plan readers] {, }]"
  puts $report "     scan    [join [dict get $plan scan] {, }]"
}
if {[llength $spares_used] > 0} {
  puts $report ""
  puts $report "spare inverters used: [join [lmap inst $spares_used {$inst getName}] {, }]"
}
puts $report ""
puts $report "touched paths, worst slack in ns (setup and hold at each corner), before -> after"
puts $report [format "%-4s %-7s %-22s %-22s %-22s %-22s" bit paths "setup slow" "setup fast" "hold slow" "hold fast"]
foreach plan $plans {
  set bit [dict get $plan bit]
  foreach side {into out_of} {
    set cells {}
    foreach {check scene} {setup slow setup fast hold slow hold fast} {
      lappend cells "[dict get $timing_before $bit $side $check $scene] -> [dict get $timing_after $bit $side $check $scene]"
    }
    puts $report [format "%-4d %-7s %-22s %-22s %-22s %-22s" $bit $side {*}$cells]
  }
}
puts $report ""
puts $report [format "%-28s %8d" "cells added" [dict get $cell_changes added]]
puts $report [format "%-28s %8d" "cells removed" [dict get $cell_changes removed]]
puts $report [format "%-28s %8d" "cells moved or resized" [dict get $cell_changes moved]]
puts $report [format "%-28s %8d" "nets touched" [llength $touched]]
puts $report [format "%-28s %8d" "router markers" $final_markers]
puts $report [format "%-28s %8d" "antenna violations" $antennas]
close $report
puts [read [open $reports_dir/part_metal.rpt]]

set names [open $reports_dir/part_metal_nets.txt w]
puts $names [join [lmap net $touched {$net getName}] "\n"]
close $names

if {[dict get $cell_changes added] + [dict get $cell_changes removed] + [dict get $cell_changes moved] > 0} {
  error "the route changed cells: $cell_changes"
}
if {$final_markers > 0 || $antennas > 0} {
  error "the change leaves $final_markers router markers and $antennas antenna violations"
}
