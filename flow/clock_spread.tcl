# ----------------------------------------------------------------------------
# clock_spread.tcl          Core clock arrivals by trunk tap and macro
# ----------------------------------------------------------------------------

set check_modes {func}
set check_corners {slow}
source [file join [file dirname [file dirname [file normalize [info script]]]] checks timing_session.tcl]
set trunk_prefix clock_trunk

set_mode func

proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
  if {[regexp -line {^\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return $late
  }
  return ""
}

# Trunk tap above a clock pin, by the drivers of its clock nets
proc tap_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return "port"
    }
    set inst [$driver getInst]
    if {[string match ${::trunk_prefix}_tap_* [$inst getName]]} {
      return [regsub {_delay.*} [$inst getName] ""]
    }
    set next "NULL"
    foreach input {A CLK A0 A1} {
      set term [$inst findITerm $input]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set next [$term getNet]
        break
      }
    }
    set net $next
  }
  return "none"
}

set slices [dict create]
set macros {}
set all {}
foreach pin [all_registers -clock_pins] {
  set late [late_arrival $pin]
  if {$late eq ""} {
    continue
  }
  set name [get_full_name $pin]
  set inst [$block findInst [string map {\\ ""} [get_full_name [$pin instance]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [get_full_name [$pin instance]]]
  }
  set tap "unknown"
  if {$inst ne "NULL"} {
    set term [$inst findITerm [get_name [get_pins $pin]]]
    if {$term eq "NULL"} {
      set term [$inst findITerm [lindex [split $name /] end]]
    }
    if {$term ne "NULL"} {
      set tap [tap_above $term]
    }
  }
  dict lappend slices $tap $late
  lappend all [list $late $name $tap]
  if {[string match *u_mem/A_CLK $name]} {
    lappend macros [list $name $tap $late]
  }
}

set report [open $::env(SPREAD_OUT) w]
puts $report "Core clock late arrival at the slow corner, func ($parasitics)"
puts $report [format "%-22s %6s %8s %8s %8s" tap sinks min mean max]
foreach tap [lsort [dict keys $slices]] {
  set times [dict get $slices $tap]
  puts $report [format "%-22s %6d %8.3f %8.3f %8.3f" $tap [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times]]
}
puts $report "\nMacro clock pins"
foreach macro [lsort -index 2 -real $macros] {
  puts $report [format "  %-32s %-22s %8.3f" {*}$macro]
}
set sorted [lsort -index 0 -real $all]
puts $report "\nEarliest sinks"
foreach entry [lrange $sorted 0 9] {
  puts $report [format "  %8.3f  %-60s %s" {*}$entry]
}
puts $report "\nLatest sinks"
foreach entry [lrange $sorted end-9 end] {
  puts $report [format "  %8.3f  %-60s %s" {*}$entry]
}
close $report
puts "clock_spread: written to $::env(SPREAD_OUT)"
