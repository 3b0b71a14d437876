# ----------------------------------------------------------------------------
# gray_bus.tcl              Delay and spread of the Gray pointer buses
# ----------------------------------------------------------------------------

set bit_limit       6.0
set spread_limit    1.0
set least_bits      6
set expected_buses  4

if {[catch {
  set check_modes {func}
  source [file join [file dirname [file normalize [info script]]] timing_session.tcl]

  # --------------------------------------------------------------------------
  # Pointer registers and first stages
  # --------------------------------------------------------------------------

  set launch_cells [get_cells -quiet g_lane*u_lane_fifo.write_gray*]
  set stage_inputs [get_pins -quiet g_lane*u_lane_fifo.g_sync*u_sync.stage1*/D]
  if {![llength $launch_cells] || ![llength $stage_inputs]} {
    error "found [llength $launch_cells] pointer registers and [llength $stage_inputs] first stages"
  }

  # --------------------------------------------------------------------------
  # Delay of every bit
  # --------------------------------------------------------------------------

  # A bit's delay is the data arrival at the first stage less the arrival at
  # the launching clock pin, taken from the full path report so that it holds
  # whether or not the bound ignores clock latency
  set delays [dict create]
  foreach cell $launch_cells {
    set name [get_full_name $cell]
    if {![regexp {g_lane\[(\d+)\]\.u_lane_fifo\.write_gray\[(\d+)\]} $name -> lane bit]} {
      error "cannot read lane and bit from $name"
    }
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pin] != 1} {
      error "$name has [llength $clock_pin] clock pins"
    }
    set paths [find_timing_paths -from $clock_pin -to $stage_inputs -path_delay max]
    if {[llength $paths] != 1} {
      error "$name reaches [llength $paths] first stages"
    }
    set path [lindex $paths 0]
    set end_name [get_full_name [get_property $path endpoint]]
    set end_clock [get_name [get_property $path endpoint_clock]]
    if {![string match "g_lane\\\[$lane\\\]*" $end_name] || $end_clock ne "core_clk"} {
      error "$name reaches $end_name on $end_clock"
    }
    foreach corner {slow fast} {
      with_output_to_variable report [list report_checks -scenes func_$corner -from $clock_pin \
        -to [get_property $path endpoint] -path_delay max -format full -digits 4]
      set launch_at ""
      set arrival ""
      foreach line [split $report "\n"] {
        if {[string is list $line] && [lindex $line 3] eq [get_full_name $clock_pin]} {
          set launch_at [lindex $line 1]
        }
        if {$arrival eq "" && [string match "*data arrival time*" $line]} {
          set arrival [lindex $line 0]
        }
      }
      if {![string is double -strict $launch_at] || ![string is double -strict $arrival]} {
        error "cannot read the path of $name at the $corner corner"
      }
      dict set delays $corner $lane $bit [expr {$arrival - $launch_at}]
    }
  }

  # --------------------------------------------------------------------------
  # Buses against the limits
  # --------------------------------------------------------------------------

  # Both corners are held to the limits. The specification sets them at the
  # slow corner, and the fast one is judged too because its spread can differ.
  set lines {}
  lappend lines "Parasitics: $parasitics"
  lappend lines [format "%-5s %-6s %9s %9s  %s" lane corner "max ns" "spread ns" "delay of bits 0 up, ns"]
  set failures {}
  set lanes [lsort -integer [dict keys [dict get $delays slow]]]
  if {[llength $lanes] != $expected_buses} {
    lappend failures "[llength $lanes] buses found"
  }
  foreach corner {slow fast} {
    set worst_bit($corner) -1.0
    set worst_spread($corner) -1.0
  }
  foreach lane $lanes {
    foreach corner {slow fast} {
      set bits [dict get $delays $corner $lane]
      set values [lmap bit [lsort -integer [dict keys $bits]] {dict get $bits $bit}]
      set longest [tcl::mathfunc::max {*}$values]
      set spread [expr {$longest - [tcl::mathfunc::min {*}$values]}]
      dict set spreads $corner $lane $spread
      lappend lines [format "%-5s %-6s %9.3f %9.3f  %s" $lane $corner $longest $spread \
        [join [lmap value $values {format %.3f $value}]]]
      set worst_bit($corner) [expr {max($worst_bit($corner), $longest)}]
      set worst_spread($corner) [expr {max($worst_spread($corner), $spread)}]
      if {[dict size $bits] < $least_bits} {
        lappend failures "lane $lane has [dict size $bits] bits"
      }
      if {$longest > $bit_limit} {
        lappend failures [format "lane %d bit delay %.3f ns at the %s corner" $lane $longest $corner]
      }
      if {$spread > $spread_limit} {
        lappend failures [format "lane %d spread %.3f ns at the %s corner" $lane $spread $corner]
      }
    }
  }

  # Every bit of every bus at both corners
  lappend lines ""
  lappend lines [format "%-5s %-4s %-44s %9s %9s" lane bit "pointer register" "slow ns" "fast ns"]
  foreach lane $lanes {
    foreach bit [lsort -integer [dict keys [dict get $delays slow $lane]]] {
      lappend lines [format "%-5s %-4s %-44s %9.3f %9.3f" $lane $bit "g_lane\[$lane\].u_lane_fifo.write_gray\[$bit\]" \
        [dict get $delays slow $lane $bit] [dict get $delays fast $lane $bit]]
    }
    lappend lines [format "%-5s %-4s %-44s %9.3f %9.3f" $lane "" "spread" \
      [dict get $spreads slow $lane] [dict get $spreads fast $lane]]
  }
  lappend lines [format "Limits: %.1f ns for every bit, %.1f ns spread across a bus, at both corners" $bit_limit $spread_limit]

  set summary [format "%d buses, slowest bit %.3f ns (limit %.1f), widest spread %.3f ns (limit %.1f) at the slow corner, %.3f ns and %.3f ns at the fast corner" \
    [llength $lanes] $worst_bit(slow) $bit_limit $worst_spread(slow) $spread_limit $worst_bit(fast) $worst_spread(fast)]
  if {[llength $failures]} {
    set verdict "FAIL gray_bus: $summary; [join $failures {, }]"
  } else {
    set verdict "PASS gray_bus: $summary"
  }
  lappend lines "" $verdict
  puts [join $lines "\n"]
  if {[info exists ::env(GRAY_REPORT)]} {
    set handle [open $::env(GRAY_REPORT) w]
    puts $handle [join $lines "\n"]
    close $handle
  }
  if {[llength $failures]} {
    exit 1
  }
} message]} {
  puts "FAIL gray_bus: cannot run: $message"
  exit 1
}
