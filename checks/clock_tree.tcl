# ----------------------------------------------------------------------------
# clock_tree.tcl            Clock insertion, skew and slew by mode
# ----------------------------------------------------------------------------

# Insertion and skew limits in ns by clock name, judged at the slow corner
set tree_limits {
  core_clk   2.7  0.6
  lane_clk*  2.7  0.5
}

# Slew limits on clock paths, as the constraints set them, by mode and clock
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lassign [lsearch -all -inline -not -regexp $args {^-}] value]
    foreach clock [get_clocks -quiet {*}$objects] {
      dict set ::clock_slew_limits $::reading_mode [get_name $clock] $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[catch {
  set check_modes {func shift capture}
  source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

  # --------------------------------------------------------------------------
  # Arrival at every sink
  # --------------------------------------------------------------------------

  # Early and late arrival of each clock's rising edge at a pin, by clock.
  # Every register of the design takes the rising edge, so a sink without one
  # is counted as unclocked.
  proc rising_arrivals {scene pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set found [dict create]
    foreach {line clock early late} [regexp -all -inline -line {^\((\S+) \^\) r (\S+):(\S+)} $text] {
      if {[string is double -strict $early] && [string is double -strict $late]} {
        dict set found $clock [list $early $late]
      }
    }
    return $found
  }

  proc clock_reaches {scene pin clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    return [regexp -line "^\\($clock \[\\^v\]\\) .*\[0-9\]" $text]
  }

  # Registers whose data comes from or goes to a port with a delay. Reset
  # ports have a bound but no delay, so their paths carry no port clock.
  proc port_registers {mode} {
    set scenes [list ${mode}_slow ${mode}_fast]
    set pins {}
    foreach path [find_timing_paths -from [all_inputs] -scenes $scenes -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      if {[get_property $path startpoint_clock] ne ""} {
        lappend pins [get_property $path endpoint]
      }
    }
    foreach path [find_timing_paths -to [all_outputs] -scenes $scenes -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      if {[get_property $path endpoint_clock] ne ""} {
        lappend pins [get_property $path startpoint]
      }
    }
    set registers [dict create]
    foreach pin $pins {
      set clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
      if {[llength $clock_pin] == 1} {
        dict set registers [get_full_name $clock_pin] 1
      }
    }
    return $registers
  }

  set failures {}
  set rows {}
  set branches {}
  foreach mode $check_modes {
    set_mode $mode
    set sinks [all_registers -clock_pins]
    set ports [port_registers $mode]
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      set arrivals [dict create]
      set unclocked 0
      foreach pin $sinks {
        set found [rising_arrivals $scene $pin]
        if {![dict size $found]} {
          incr unclocked
          continue
        }
        dict for {clock times} $found {
          dict set arrivals $clock [get_full_name $pin] $times
        }
      }
      if {$unclocked} {
        lappend failures "$unclocked sinks in $scene reached by no rising clock edge"
      }

      # ----------------------------------------------------------------------
      # Insertion, skew and port window per clock
      # ----------------------------------------------------------------------

      foreach clock $clocks {
        if {![dict exists $arrivals $clock]} {
          lappend failures "$clock reaches no sink in $scene"
          continue
        }
        # Skew is judged as the spread of the late arrivals. The ocv column runs
        # from the earliest early arrival to the latest late one, so it also
        # holds the derates, and is only reported.
        set times [dict values [dict get $arrivals $clock]]
        set earliest [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
        set lates [lmap time $times {lindex $time 1}]
        set insertion [tcl::mathfunc::max {*}$lates]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$lates]}]
        set ocv_skew [expr {$insertion - $earliest}]

        # Port registers against their mean, midway between early and late
        set middles {}
        dict for {pin time} [dict get $arrivals $clock] {
          if {[dict exists $ports $pin]} {
            lappend middles [expr {([lindex $time 0] + [lindex $time 1]) / 2.0}]
          }
        }
        set window "-"
        if {[llength $middles]} {
          set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
          set window [format "%.3f (%d, mean %.3f)" [tcl::mathfunc::max {*}[lmap middle $middles \
            {expr {abs($middle - $mean)}}]] [llength $middles] $mean]
        }

        set limit "-"
        foreach {pattern insertion_limit skew_limit} $tree_limits {
          if {[string match $pattern $clock]} {
            set limit "$insertion_limit/$skew_limit"
            if {$corner eq "slow" && ($insertion > $insertion_limit || $skew > $skew_limit)} {
              lappend failures [format "%s in %s: insertion %.3f, skew %.3f ns" $clock $mode $insertion $skew]
            }
            break
          }
        }
        if {$mode eq "func" && $corner eq "slow" && $clock eq "core_clk"} {
          set core_figures [format "core_clk %.3f ns insertion and %.3f ns skew at the slow corner" $insertion $skew]
        }

        # Sinks at both ends of the late arrivals, which bound insertion and skew
        set latest ""
        set earliest_late ""
        dict for {pin time} [dict get $arrivals $clock] {
          if {$latest eq "" || [lindex $time 1] > [lindex [dict get $arrivals $clock $latest] 1]} {
            set latest $pin
          }
          if {$earliest_late eq "" || [lindex $time 1] < [lindex [dict get $arrivals $clock $earliest_late] 1]} {
            set earliest_late $pin
          }
        }
        lappend branches [format "%-6s %-5s %-10s latest %s, earliest %s" $mode $corner $clock $latest $earliest_late]
        lappend rows [format "%-6s %-5s %-10s %6d %9.3f %7.3f %8.3f %9s  %s" $mode $corner $clock \
          [llength $times] $insertion $skew $ocv_skew $limit $window]
      }

      # ----------------------------------------------------------------------
      # Slew on the clock paths
      # ----------------------------------------------------------------------

      if {![dict exists $clock_slew_limits $mode]} {
        continue
      }
      dict for {clock slew_limit} [dict get $clock_slew_limits $mode] {
        set source [get_property [get_clocks $clock] sources]
        set pending [get_pins -quiet -of_objects [get_nets -of_objects $source] -filter "direction == input"]
        set tree_pins {}
        set visited [dict create]
        while {[llength $pending]} {
          set pin [lindex $pending end]
          set pending [lrange $pending 0 end-1]
          set name [get_full_name $pin]
          if {[dict exists $visited $name]} {
            continue
          }
          dict set visited $name 1
          lappend tree_pins $pin
          if {[get_property $pin is_register_clock]} {
            continue
          }
          foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"] {
            if {[clock_reaches $scene $output $clock]} {
              lappend tree_pins $output
              set net [get_nets -quiet -of_objects $output]
              if {[llength $net]} {
                lappend pending {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
              }
            }
          }
        }
        set worst 0.0
        set worst_pin "-"
        set over 0
        foreach pin $tree_pins {
          with_output_to_variable text [list report_slews -scenes $scene -digits 4 $pin]
          set values [lmap value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {lindex [split $value :] 1}]
          if {![llength $values]} {
            error "no slew at [get_full_name $pin] in $scene"
          }
          set slew [tcl::mathfunc::max {*}$values]
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
          }
          if {$slew > $slew_limit} {
            incr over
          }
        }
        puts [format "Clock slew %-6s %-5s %-10s %6d pins, worst %.3f ns at %s, limit %s ns" \
          $mode $corner $clock [llength $tree_pins] $worst $worst_pin $slew_limit]
        if {$over} {
          lappend failures "$over pins of $clock in $scene over $slew_limit ns"
          puts "Clock slew over the limit: $over pins of $clock in $scene"
        }
      }
    }
  }

  # --------------------------------------------------------------------------
  # Report
  # --------------------------------------------------------------------------

  puts "Parasitics: $parasitics"
  puts [format "%-6s %-5s %-10s %6s %9s %7s %8s %9s  %s" mode corner clock sinks \
    "insert ns" "skew ns" "ocv ns" limits "port window ns (registers, mean)"]
  foreach row $rows {
    puts $row
  }
  puts "Sinks of the latest and earliest late arrival"
  foreach branch $branches {
    puts $branch
  }
  foreach mode $check_modes {
    if {![dict exists $clock_slew_limits $mode]} {
      puts "No clock-path slew limit is set in $mode"
    }
  }

  set summary "[llength $rows] clocks by mode and corner"
  if {[info exists core_figures]} {
    set summary "$summary, $core_figures"
  }
  if {[llength $failures]} {
    set shown [join [lrange $failures 0 2] ", "]
    if {[llength $failures] > 3} {
      set shown "$shown and [expr {[llength $failures] - 3}] more above"
    }
    puts "FAIL clock_tree: $summary; $shown"
    exit 1
  }
  puts "PASS clock_tree: $summary"
} message]} {
  puts "FAIL clock_tree: cannot run: $message"
  exit 1
}
