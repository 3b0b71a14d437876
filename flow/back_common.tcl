# ----------------------------------------------------------------------------
# back_common.tcl           Loading and reports of the stages after placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] back_settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

# Both corners in one session: setup is judged at the slow one and hold at
# the fast one. Each test mode whose SDC is given (SHIFT_SDC_FILE,
# CAPTURE_SDC_FILE) joins with a scene at each corner, so that repair also
# sees the chains, the ports and the capture paths on the test clock.
proc load_corners {previous} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::results_dir/$previous.odb
  read_constraints
  apply_layout_settings
}

proc test_mode_file {mode} {
  set variable [string toupper $mode]_SDC_FILE
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return ""
}

proc read_constraints {} {
  foreach sdc_file $::env(SDC_FILE) {
    read_sdc -mode func $sdc_file
  }
  foreach mode [lrange [modes_loaded] 1 end] {
    if {![info exists ::test_scenes($mode)]} {
      set_mode $mode
      define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
      define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
      set_mode func
      set ::test_scenes($mode) 1
    }
    read_sdc -mode $mode [test_mode_file $mode]
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode [modes_loaded] {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
    set_mode func
  }
}

proc modes_loaded {} {
  set modes func
  foreach mode {shift capture} {
    if {[test_mode_file $mode] ne ""} {
      lappend modes $mode
    }
  }
  return $modes
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Supply pins of the cells that a stage adds, by the rules of the grid stage
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  global_connect
}

# Buffers and inverters that a clock net feeds, down to the registers
proc clock_buffers_below {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[clock_buffers_below [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc root_instance {domain} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[dict exists $::domain_roots $name] && [dict get $::domain_roots $name] eq $domain} {
      return $inst
    }
  }
  error "no clock mux roots domain $domain"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst setup and hold slack of each clock at each corner
proc report_slack_by_clock {file} {
  set report [open $file w]
  puts $report [format "%-12s %-10s %10s %10s" clock scene "setup ns" "hold ns"]
  set scenes {slow fast}
  foreach mode [lrange [modes_loaded] 1 end] {
    lappend scenes ${mode}_slow ${mode}_fast
  }
  foreach corner $scenes {
    set worst [dict create]
    foreach delay {max min} {
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock $delay] || $slack < [dict get $worst $clock $delay]} {
          dict set worst $clock $delay $slack
        }
      }
    }
    foreach clock [lsort [dict keys $worst]] {
      set values [lmap delay {max min} {
        expr {[dict exists $worst $clock $delay] ? [format %.3f [dict get $worst $clock $delay]] : "-"}
      }]
      puts $report [format "%-12s %-10s %10s %10s" $clock $corner {*}$values]
    }
  }
  close $report
  puts [read [open $file]]
}

# Registers that a port reaches or that reach a port
proc port_registers {} {
  set found [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [[get_property $path endpoint] instance]] 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [get_full_name [[get_property $path startpoint] instance]] 1
  }
  return $found
}

# Insertion, skew and the port-register window of each clock at each corner,
# from the latency of every register clock pin, as the port budgets take it.
# A clock that reaches several domains (the test clock) is broken down by
# domain too.
proc report_clock_figures {file} {
  set ports [port_registers]
  foreach inst [[ord::get_db_block] getInsts] {
    set instances([plain_name $inst]) $inst
  }
  set report [open $file w]
  puts $report [format "%-18s %-6s %7s %9s %9s %9s %9s %9s" \
    clock corner sinks "min ns" "mean ns" "max ns" "skew ns" "window ns"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set groups [dict create $clock {}]
      dict for {pin time} $pins {
        set inst $instances([get_full_name [$pin instance]])
        if {[$inst isBlock]} {
          continue
        }
        dict set groups $clock $pin $time
        dict set groups $clock:[clock_domain [[$inst findITerm CLK] getNet]] $pin $time
      }
      set mean [::clock_arrival::mean [dict get $groups $clock]]
      if {[dict size $groups] == 2} {
        set groups [dict remove $groups [lindex [dict keys $groups] 1]]
      }
      dict for {name members} $groups {
        set times [dict values $members]
        set window 0.0
        dict for {pin time} $members {
          if {[dict exists $ports [get_full_name [$pin instance]]]} {
            set window [expr {max($window, abs($time - $mean))}]
          }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-18s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9.3f" $name $corner \
          [llength $times] $low [::clock_arrival::mean $members] $high [expr {$high - $low}] $window]
      }
    }
  }
  close $report
  puts [read [open $file]]
}

# Worst slack over every mode and corner
proc worst_slack {delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst}]
}

# Markers in a congestion or violation report of the router
proc marker_count {file} {
  set count 0
  if {[file exists $file]} {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The layout as it stands goes out as a DEF, is extracted as sign-off does,
# and each scene reads the parasitics of its corner
proc time_on_extraction {name} {
  set folder $::results_dir/extraction
  file mkdir $folder
  write_def $folder/$name.def
  set files [extract_corners $folder/$name.def $folder/$name]
  foreach scene {slow fast} {
    read_spef -corner $scene [dict get $files $scene]
  }
  foreach mode [lrange [modes_loaded] 1 end] {
    foreach corner {slow fast} {
      read_spef -corner ${mode}_$corner [dict get $files $corner]
    }
  }
}

# Slew, capacitance and fanout limits broken in any scene
proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                [sta::max_fanout_violation_count]}]
}

proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Instances added, removed and resized between two calls of instance_masters
proc master_changes {before after} {
  set added {}
  set resized {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added $name $master
    } elseif {[dict get $before $name] ne $master} {
      lappend resized $name [dict get $before $name] $master
    }
  }
  set removed {}
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      lappend removed $name $master
    }
  }
  return [dict create added $added removed $removed resized $resized]
}

# Rounds of repair on extracted wires. A round starts where setup or hold
# slack lies below its threshold, or a limit is broken. It repairs to the
# aims, legalizes, routes the changed nets again and extracts afresh, and the
# last extraction stays loaded. Returns one line of figures a round.
# Extra hold uncertainty at the SRAM clock pins, for hold repair alone: on
# with the setting's amount, off with 0
proc macro_hold_guard {extra} {
  set pins [get_pins *.u_mem/$::macro_clock_pin]
  foreach mode [modes_loaded] {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $extra}] $pins
  }
  set_mode func
}

# Hold repair with the SRAM inputs guarded
proc repair_hold {margin} {
  macro_hold_guard $::macro_hold_extra
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::hold_buffer_percent
  macro_hold_guard 0
}

# Worst hold slack with the SRAM inputs guarded
proc guarded_hold_slack {} {
  macro_hold_guard $::macro_hold_extra
  set slack [worst_slack min]
  macro_hold_guard 0
  return $slack
}

proc repair_on_extraction {name thresholds aims rounds drc_file} {
  lassign $thresholds setup_threshold hold_threshold
  lassign $aims setup_aim hold_aim
  set lines {}
  for {set round 0} {1} {incr round} {
    time_on_extraction ${name}_$round
    set setup [worst_slack max]
    set hold [worst_slack min]
    set guarded [guarded_hold_slack]
    set limits [limit_violations]
    lappend lines [format "%-6d %10.3f %10.3f %8d %8d" $round $setup $hold $limits \
      [llength [[ord::get_db_block] getInsts]]]
    if {($setup >= $setup_threshold && $guarded >= $hold_threshold && $limits == 0) || $round == $rounds} {
      break
    }

    global_route -start_incremental
    if {$limits > 0} {
      repair_design -slew_margin $::slew_margin
    }
    if {$setup < $setup_threshold} {
      repair_timing -setup -setup_margin $setup_aim
    }
    if {$guarded < $hold_threshold} {
      repair_hold $hold_aim
    }
    detailed_placement
    connect_supplies
    global_route -end_incremental
    detailed_route -or_seed $::route_seed -output_drc $drc_file -verbose 1
  }
  return $lines
}
