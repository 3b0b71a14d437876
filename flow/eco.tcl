# ----------------------------------------------------------------------------
# eco.tcl                   Last repair of the routed layout by ECO
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

set ::clock_tree_built 1
load_corners routed

# ============================================================================
# Output port drivers
# ============================================================================

# A timing view lumps the net from an output's last buffer to its pin into
# the output's arcs, and reads them at the last load of the driver's own
# tables. Where that net is long and the buffer weak, the view reads the
# output later than flat timing at that load, beyond the view check's
# tolerance. Every output port is therefore driven by the port buffer cell
# or a stronger buffer: a weaker one is resized here, before the repairs
# below, which then keep it.
proc buffer_strength {master} {
  if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
    return -1
  }
  return $strength
}

set block [ord::get_db_block]
set port_strength [buffer_strength $port_buffer_cell]
set port_drivers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $drivers] != 1} {
    error "output [$bterm getName] has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set master [[$driver getMaster] getName]
  set strength [buffer_strength $master]
  if {$strength < 0} {
    error "output [$bterm getName] is driven by $master, not by a buffer"
  }
  if {$strength < $port_strength} {
    lappend port_drivers [$bterm getName] $driver $master
  }
}
puts "output ports driven below $port_buffer_cell: [expr {[llength $port_drivers] / 3}]"
if {[llength $port_drivers] > 0} {
  global_route -start_incremental
  foreach {port driver master} $port_drivers {
    puts "port driver of $port: [$driver getName] $master -> $port_buffer_cell"
    $driver swapMaster [[ord::get_db] findMaster $port_buffer_cell]
    $driver setDoNotTouch 1
  }
  detailed_placement
  connect_supplies
  global_route -end_incremental
  detailed_route -or_seed $route_seed -output_drc $reports_dir/eco_port_drivers_drc.rpt -verbose 1
  if {[marker_count $reports_dir/eco_port_drivers_drc.rpt] > 0} {
    error "routing the resized port drivers left router markers"
  }
}
set before [instance_masters]

# ============================================================================
# Repair on sign-off's parasitics
# ============================================================================

# A round starts only on a violation at sign-off's corners, and repairs to
# the routed stage's margins, since timing here reads sign-off's figures
set rounds [repair_on_extraction eco {0 0} [list $routed_setup_margin $routed_hold_margin] \
  $eco_rounds $reports_dir/eco_drc.rpt]
set changes [master_changes $before [instance_masters]]
foreach {port driver master} $port_drivers {
  $driver setDoNotTouch 0
  if {[[$driver getMaster] getName] ne $port_buffer_cell} {
    error "port driver [$driver getName] of $port is [[$driver getMaster] getName] after the repairs"
  }
}

# ============================================================================
# Nets of the 125 MHz part's metal change
# ============================================================================

# The 125 MHz part routes the nets at each RANGE_SCALE flip-flop whose reset
# it changes again on Metal1 to Metal4 and holds every layer above, so such a
# net that the router took above Metal4 is routed again below it here. The
# nets are the flip-flop's data and output nets and the other net of an
# inverter on either.
set part_changed_bits [expr {85423 ^ 78589}]
set held_layers       {Metal5 TopMetal1 TopMetal2}

proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return $layers
}

set block [ord::get_db_block]
set part_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^u_reg_bank\.range_scale\\\[(\d+)\\\]\$} [$inst getName] -> bit]} {
    continue
  }
  if {!(($part_changed_bits >> $bit) & 1)} {
    continue
  }
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    lappend part_nets $net
    foreach iterm [$net getITerms] {
      set other_inst [$iterm getInst]
      if {$other_inst eq $inst || ![string match sg13g2_inv_* [[$other_inst getMaster] getName]]} {
        continue
      }
      foreach other [$other_inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
          lappend part_nets $other_net
        }
      }
    }
  }
}
set part_nets [lsort -unique $part_nets]
set rerouted {}
foreach net $part_nets {
  foreach layer [wire_layers $net] {
    if {$layer in $held_layers} {
      lappend rerouted $net
      break
    }
  }
}
puts "part nets: [llength $part_nets], [llength $rerouted] of them above Metal4"
if {[llength $part_nets] == 0} {
  error "no net found at the RANGE_SCALE flip-flops"
}
if {[llength $rerouted] > 0} {
  global_route -start_incremental
  foreach net $rerouted {
    odb::dbWire_destroy [$net getWire]
  }
  set_routing_layers -signal Metal1-Metal4
  global_route -end_incremental
  detailed_route -or_seed $route_seed -output_drc $reports_dir/eco_part_nets_drc.rpt -verbose 1
  if {[marker_count $reports_dir/eco_part_nets_drc.rpt] > 0} {
    error "routing the part's nets below Metal5 left router markers"
  }
  foreach net $rerouted {
    foreach layer [wire_layers $net] {
      if {$layer in $held_layers} {
        error "[$net getName] is still routed on $layer"
      }
    }
  }
}

# ============================================================================
# Report
# ============================================================================

set added [expr {[llength [dict get $changes added]] / 2}]
set removed [expr {[llength [dict get $changes removed]] / 2}]
set resized [expr {[llength [dict get $changes resized]] / 3}]
lassign [lindex $rounds end] round setup hold limits cells

set report [open $reports_dir/eco.rpt w]
puts $report [format "%-6s %10s %10s %8s %8s" round "setup ns" "hold ns" limits cells]
puts $report [join $rounds "\n"]
puts $report ""
puts $report [format "%-24s %8d" "instances added" $added]
puts $report [format "%-24s %8d" "instances removed" $removed]
puts $report [format "%-24s %8d" "instances resized" $resized]
puts $report [format "%-24s %8d" "port drivers resized" [expr {[llength $port_drivers] / 3}]]
puts $report [format "%-24s %8d" "part nets rerouted" [llength $rerouted]]
foreach {port driver master} $port_drivers {
  puts $report "port     $port [$driver getName] $master $port_buffer_cell"
}
foreach {name master} [dict get $changes added] {
  puts $report "added    $name $master"
}
foreach {name master} [dict get $changes removed] {
  puts $report "removed  $name $master"
}
foreach {name from to} [dict get $changes resized] {
  puts $report "resized  $name $from $to"
}
foreach net $rerouted {
  puts $report "rerouted [$net getName], below Metal5 for the 125 MHz part"
}
if {$added + $removed + $resized + [llength $rerouted] + [llength $port_drivers] == 0} {
  puts $report "ECO: no violation at sign-off's corners, the routed layout is left unchanged"
} elseif {$added + $removed + $resized == 0 && $setup >= 0 && $hold >= 0 && $limits == 0} {
  puts $report "ECO: no violation at sign-off's corners after the port drivers and the part's nets"
} elseif {$setup >= 0 && $hold >= 0 && $limits == 0} {
  puts $report "ECO: every violation repaired in $round rounds"
} else {
  puts $report "ECO: violations remain after $round rounds"
}
close $report
puts [read [open $reports_dir/eco.rpt]]

# ============================================================================
# Database
# ============================================================================

# An unchanged layout goes on as the very files that routing wrote
if {$added + $removed + $resized + [llength $rerouted] == 0} {
  file copy -force $results_dir/routed.odb $results_dir/eco.odb
  file copy -force $results_dir/routed.def $results_dir/eco.def
  save_runtime eco
} else {
  report_slack_by_clock $reports_dir/eco_slack.rpt
  check_antennas -report_file $reports_dir/eco_antennas.rpt
  save_stage eco
}
