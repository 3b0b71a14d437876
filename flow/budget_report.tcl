# ----------------------------------------------------------------------------
# budget_report.tcl         Worst slack of each budgeted path class
# ----------------------------------------------------------------------------

set check_modes {func}
source [file join [file dirname [file dirname [file normalize [info script]]]] checks timing_session.tcl]

# ============================================================================
# Path classes
# ============================================================================

set sram_pins [get_pins *.u_mem/A_CLK]
set class_list [list \
  "memory read"        [list -from $sram_pins] \
  "memory inputs"      [list -to [get_pins {*.u_mem/A_ADDR* *.u_mem/A_DIN* *.u_mem/A_MEN *.u_mem/A_WEN *.u_mem/A_REN *.u_mem/A_BM*}]] \
  "record outputs"     [list -to [get_ports {rec_data* rec_valid}]] \
  "rec_ready input"    [list -from [get_ports rec_ready]] \
  "ring outputs"       [list -to [get_ports {ring_out_data* ring_out_frame}]] \
  "ring inputs"        [list -from [get_ports {ring_in_data* ring_in_frame}]] \
  "lane inputs"        [list -from [get_ports {lane_data* lane_valid*}]] \
  "core registers"     [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
]

set report [open $::env(BUDGET_OUT) w]
puts $report [format "%-16s %-6s %-5s %9s  %s" class corner check slack endpoint]
foreach {name arguments} $class_list {
  foreach {corner delay} {slow max fast min} {
    set paths [find_timing_paths {*}$arguments -path_delay $delay -scenes func_$corner -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report [format "%-16s %-6s %-5s %9s  %s" $name $corner $delay - "no path"]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-16s %-6s %-5s %9.3f  %s" $name $corner $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $report
puts "budget_report: $parasitics, written to $::env(BUDGET_OUT)"
