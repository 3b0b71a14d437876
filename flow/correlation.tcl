# ----------------------------------------------------------------------------
# correlation.tcl           Endpoint slack of a routed layout by scene
# ----------------------------------------------------------------------------

set check_modes {func shift capture}
if {[info exists ::env(CORRELATION_CORNERS)]} {
  set check_corners $::env(CORRELATION_CORNERS)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] checks timing_session.tcl]

# Worst path to every endpoint, setup at the slow corner and hold at the fast
set output [open $::env(CORRELATION_OUT) w]
foreach mode $check_modes {
  set_mode $mode
  foreach {corner delay} {slow max fast min} {
    if {$corner ni $check_corners} {
      continue
    }
    foreach path [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "-" : [get_name $clock]}]
      puts $output [join [list $mode $corner $delay $clock [get_full_name [get_property $path endpoint]] \
        [format %.6f [get_property $path slack]]] \t]
    }
  }
}
close $output
puts "correlation: endpoints of $parasitics written to $::env(CORRELATION_OUT)"
