# ----------------------------------------------------------------------------
# capture_paths.tcl         Failing capture paths by domain and endpoint kind
# ----------------------------------------------------------------------------

set check_modes {func capture}
source [file join [file dirname [file dirname [file normalize [info script]]]] checks timing_session.tcl]

# ============================================================================
# Functional domain of a register
# ============================================================================

# The clock that reaches a pin's instance in the functional mode, or the
# port's name for a port
proc domain_of {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set instance [get_property $pin instance]
  set clock_pins [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    set clock_pins [get_pins -quiet -of_objects $instance -filter "is_clock == 1"]
  }
  if {[llength $clock_pins] == 0} {
    return "none"
  }
  with_output_to_variable text [list report_arrival -scene func_slow [lindex $clock_pins 0]]
  if {[regexp -line {^\((\S+) [\^v]\)} $text -> clock]} {
    return $clock
  }
  return "unclocked"
}

# Data, scan enable, scan input, clock gate enable, memory pin or reset
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set master [get_property [get_property $pin instance] ref_name]
  regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] {} port
  if {[string match RM_IHPSG13* $master]} {
    return "memory $port"
  }
  if {[string match *lgcp* $master]} {
    return "gate $port"
  }
  switch -- $port {
    D       { return "data" }
    SCE     { return "scan enable" }
    SCD     { return "scan input" }
    RESET_B { return "reset" }
  }
  return "pin $port"
}

# ============================================================================
# Paths
# ============================================================================

set out [open $::env(CAPTURE_PATHS_OUT) w]
set limit [expr {[info exists ::env(CAPTURE_PATHS_SLACK)] ? $::env(CAPTURE_PATHS_SLACK) : 0.0}]
puts $out "Capture paths with slack under $limit ns, worst path to each endpoint; $parasitics"
foreach {corner delay} {slow max fast min} {
  if {$corner ni $check_corners} {
    continue
  }
  set paths [find_timing_paths -path_delay $delay -scenes capture_$corner -slack_max $limit \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set classes [dict create]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set key [format "%-10s -> %-10s %s" [domain_of $start] [domain_of $end] [endpoint_kind $end]]
    dict lappend classes $key [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
  }
  puts $out ""
  puts $out [format "%s corner, %s: %d endpoints" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [llength $paths]]
  puts $out [format "  %-46s %5s %9s %9s  %s" "launch -> capture, endpoint" count "worst ns" "total ns" "worst path"]
  dict for {key rows} $classes {
    set rows [lsort -real -index 0 $rows]
    set total [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]]
    lassign [lindex $rows 0] worst start end
    puts $out [format "  %-46s %5d %9.3f %9.3f  %s to %s" $key [llength $rows] $worst $total $start $end]
  }
  if {[info exists ::env(CAPTURE_PATHS_ALL)] && $::env(CAPTURE_PATHS_ALL)} {
    dict for {key rows} $classes {
      foreach row [lsort -real -index 0 $rows] {
        lassign $row slack start end
        puts $out [format "    %8.3f  %s to %s" $slack $start $end]
      }
    }
  }
}
close $out
puts "capture_paths: written to $::env(CAPTURE_PATHS_OUT)"
