# ----------------------------------------------------------------------------
# crossing_report.tcl       Clock-domain crossings and their bounds
# ----------------------------------------------------------------------------

set checks_dir   [file dirname [file normalize [info script]]]
set project_dir  [file dirname $checks_dir]
set config_path  [file join $project_dir signoff wfp.toml]
if {[info exists ::env(CROSSING_CONFIG)]} {
  set config_path [file normalize $::env(CROSSING_CONFIG)]
}
set report_path  ""
if {[info exists ::env(CROSSING_REPORT)]} {
  set report_path $::env(CROSSING_REPORT)
}
set main_mode    func
set path_limit   100000
set start_limit  200

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ============================================================================
# Sign-off crossing entries
# ============================================================================

# Only what a [[crossing]] entry holds is read: strings, integers and arrays
# of strings. Anything else in such an entry is an error.
proc toml_value {text} {
  if {[regexp {^"((?:[^"\\]|\\.)*)"$} $text -> string]} {
    return $string
  }
  if {[string is integer -strict $text]} {
    return $text
  }
  if {[regexp {^\[(.*)\]$} $text -> inside]} {
    set items {}
    foreach {match item} [regexp -all -inline {"((?:[^"\\]|\\.)*)"} $inside] {
      lappend items $item
    }
    if {[string trim [regsub -all {"(?:[^"\\]|\\.)*"|[\s,]} $inside ""]] ne ""} {
      error "cannot read array $text"
    }
    return $items
  }
  error "cannot read value $text"
}

proc crossing_entries {path} {
  set entries {}
  set entry {}
  set inside 0
  set pending ""
  foreach line [split [read_text $path] "\n"] {
    set line [string trim $line]
    if {$pending ne ""} {
      set line "$pending $line"
      set pending ""
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^\[\[\s*([\w.]+)\s*\]\]$} $line -> table] || [regexp {^\[\s*([\w.]+)\s*\]$} $line -> table]} {
      if {$inside} {
        lappend entries $entry
      }
      set inside [expr {$table eq "crossing"}]
      set entry {}
      continue
    }
    if {!$inside} {
      continue
    }
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
      error "cannot read line of a crossing entry: $line"
    }
    if {[string index $value 0] eq "\[" && [string index $value end] ne "\]"} {
      set pending $line
      continue
    }
    dict set entry $key [toml_value $value]
  }
  if {$inside} {
    lappend entries $entry
  }
  if {![llength $entries]} {
    error "no crossing entries in $path"
  }
  return $entries
}

# A register goes by its instance name without the cell suffix, and a bus
# name stands for every bit, as in the sign-off configuration
proc name_matches {pattern name} {
  set expression [string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]
  return [regexp "^${expression}(\\\[\[0-9\]+\\\])?\$" $name]
}

proc scheme_of {entries mode source target} {
  set index 0
  foreach entry $entries {
    incr index
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} {
      continue
    }
    set from_match 0
    foreach pattern [dict get $entry from] {
      if {[name_matches $pattern $source]} {
        set from_match 1
      }
    }
    set to_match 1
    if {[dict exists $entry to]} {
      set to_match 0
      foreach pattern [dict get $entry to] {
        if {[name_matches $pattern $target]} {
          set to_match 1
        }
      }
    }
    if {$from_match && $to_match} {
      return $index
    }
  }
  return 0
}

# ============================================================================
# Constraint text
# ============================================================================

# Commands of a constraint file with their first line, continuations joined
proc sdc_commands {path} {
  set commands {}
  set number 0
  set text ""
  set first 0
  foreach line [split [read_text $path] "\n"] {
    incr number
    if {$text eq ""} {
      set first $number
    }
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1] " "
      continue
    }
    append text $line
    lappend commands [list $first $text]
    set text ""
  }
  return $commands
}

proc normal_text {text} {
  return [string trim [regsub -all {\s+} [regsub -all {\\\n} $text " "] " "]]
}

# The written reason is the comment block above a group of exceptions
proc sdc_reason {commands index} {
  set lines {}
  for {set at [expr {$index - 1}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $commands $at 1]]
    if {[regexp {^set_(max_delay|false_path)\M} $text] && ![llength $lines]} {
      continue
    }
    if {[string index $text 0] ne "#"} {
      break
    }
    set lines [linsert $lines 0 [string trim [string range $text 1 end]]]
  }
  return [join $lines " "]
}

# ============================================================================
# Bounds as the timer applies them
# ============================================================================

# Each applied set_max_delay is recorded with its objects and its text, so
# that only the bounds that the constraints really set are reported
set bounds {}
set reading_file ""
set reading_mode ""

rename read_sdc crossing_read_sdc
proc read_sdc {args} {
  set ::reading_file [file normalize [lindex $args end]]
  set ::reading_mode ""
  set at [lsearch -exact $args -mode]
  if {$at >= 0} {
    set ::reading_mode [lindex $args [expr {$at + 1}]]
  }
  uplevel 1 [list crossing_read_sdc {*}$args]
}

rename set_max_delay crossing_set_max_delay
proc set_max_delay {args} {
  set frame [info frame -1]
  set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : ""}]
  # A grade's constraints source the common file, so the bound's own file
  # comes from the frame where the interpreter gives it
  set file $::reading_file
  if {[dict exists $frame file]} {
    set file [file normalize [dict get $frame file]]
  }
  set bound [dict create file $file mode $::reading_mode text $text \
               value "" from {} to {} through {} given {}]
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {$word in {-from -to -through}} {
      incr at
      set key [string range $word 1 end]
      dict set bound $key [lindex $args $at]
      dict lappend bound given $key
    } elseif {[string index $word 0] ne "-"} {
      dict set bound value $word
    }
  }
  lappend ::bounds $bound
  uplevel 1 [list crossing_set_max_delay {*}$args]
}

# ============================================================================
# Structure of the registers
# ============================================================================

proc register_name {pin_name} {
  set instance [expr {[string first / $pin_name] >= 0 ? [file dirname $pin_name] : $pin_name}]
  return [regsub {\$.*$} $instance ""]
}

proc instance_of {pin_name} {
  if {[string first / $pin_name] < 0} {
    return ""
  }
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

proc data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Registers in a row from the given one, each feeding only the data pin of
# the next, buffers and delay cells between them included
proc chain_depth {block instance_name} {
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "no instance $instance_name"
  }
  set depth 1
  while {$depth < 8} {
    set output ""
    foreach iterm [$instance getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output $iterm
      }
    }
    if {$output eq ""} {
      break
    }
    set loads [data_loads [$output getNet]]
    while {[llength $loads] == 1 &&
           [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set buffer [[lindex $loads 0] getInst]
      set loads {}
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set loads [data_loads [$iterm getNet]]
        }
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set next [[lindex $loads 0] getInst]
    if {[[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D" ||
        [[$next getMaster] findMTerm CLK] eq "NULL"} {
      break
    }
    incr depth
    set instance $next
  }
  return $depth
}

# Register names of a group, with every varying index shown as its range
proc collapse_names {names} {
  set templates [dict create]
  foreach name [lsort -unique $names] {
    set template [regsub -all {\[[0-9]+\]} $name {[#]}]
    set values [lmap {match value} [regexp -all -inline {\[([0-9]+)\]} $name] {set value}]
    dict lappend templates $template $values
  }
  set shown {}
  dict for {template rows} $templates {
    set text $template
    for {set position 0} {$position < [llength [lindex $rows 0]]} {incr position} {
      set values [lsort -integer -unique [lmap row $rows {lindex $row $position}]]
      set low [lindex $values 0]
      set high [lindex $values end]
      if {[llength $values] == 1} {
        set index $low
      } elseif {$high - $low + 1 == [llength $values]} {
        set index "$low:$high"
      } else {
        set index [join $values ,]
      }
      set at [string first {[#]} $text]
      set text [string replace $text $at [expr {$at + 2}] "\[$index\]"]
    }
    lappend shown $text
  }
  return [join $shown ", "]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Data arrival less the time at the launching pin, from the full report, so
# that it holds whether or not a bound ignores clock latency
proc path_arrival {scene start end} {
  with_output_to_variable report [list report_checks -scenes $scene -from $start -to $end \
    -path_delay max -format full -digits 4]
  set launch ""
  set arrival ""
  set body 0
  foreach line [split $report "\n"] {
    if {[string match "-----*" [string trim $line]]} {
      set body 1
      continue
    }
    if {$body && $launch eq "" && [string is list $line] && [llength $line] >= 3 &&
        [string is double -strict [lindex $line 0]] && [string is double -strict [lindex $line 1]]} {
      set launch [lindex $line 1]
    }
    if {$arrival eq "" && [string match "*data arrival time*" $line]} {
      set arrival [lindex $line 0]
    }
  }
  if {![string is double -strict $launch] || ![string is double -strict $arrival]} {
    error "cannot read the path from $start to $end in $scene"
  }
  return [expr {$arrival - $launch}]
}

# ============================================================================
# Report
# ============================================================================

set failures {}
set output {}
proc emit {line} {
  lappend ::output $line
}

if {[catch {
  set entries [crossing_entries $config_path]

  set check_modes {func shift}
  source [file join $checks_dir timing_session.tcl]
  set block [ord::get_db_block]

  # --------------------------------------------------------------------------
  # Bounds: place in the constraints, reason, objects, paths
  # --------------------------------------------------------------------------

  if {![llength $bounds]} {
    error "the constraints set no bound"
  }
  set file_commands [dict create]
  set covered [dict create]
  set bound_rows {}
  set crossing_paths {}
  set number 0
  foreach bound $bounds {
    incr number
    set file [dict get $bound file]
    if {![dict exists $file_commands $file]} {
      dict set file_commands $file [sdc_commands $file]
    }
    set commands [dict get $file_commands $file]
    set line 0
    set reason ""
    set text [normal_text [dict get $bound text]]
    for {set index 0} {$index < [llength $commands]} {incr index} {
      if {[normal_text [lindex $commands $index 1]] eq $text} {
        set line [lindex $commands $index 0]
        set reason [sdc_reason $commands $index]
        break
      }
    }
    set place "[file tail $file]:$line"
    dict set bound place $place
    dict set bound line $line
    dict set bound reason $reason
    if {!$line} {
      lappend failures "bound $number ($text) not found in [file tail $file]"
    } elseif {$reason eq ""} {
      lappend failures "$place has no written reason"
    }

    set mode [dict get $bound mode]
    set scene ${mode}_slow
    set query [list find_timing_paths -path_delay max -scenes $scene -group_path_count $path_limit \
                 -endpoint_path_count $start_limit -unique_paths_to_endpoint]
    set unmatched {}
    foreach key [dict get $bound given] {
      set objects [dict get $bound $key]
      dict set bound ${key}_count [llength $objects]
      if {![llength $objects]} {
        lappend unmatched "-$key"
      }
      lappend query -$key $objects
    }
    if {[llength $unmatched]} {
      lappend failures "$place ($mode): [join $unmatched { and }] match no pin"
      dict set bound paths 0
      dict set bound worst ""
      lappend bound_rows $bound
      continue
    }

    set paths [{*}$query]
    set crossing 0
    set same 0
    set unclocked 0
    set worst ""
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end   [get_full_name [get_property $path endpoint]]
      set start_clock [clock_name [get_property $path startpoint_clock]]
      set end_clock   [clock_name [get_property $path endpoint_clock]]
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      set slack [get_property $path slack]
      if {$worst eq "" || $arrival > [lindex $worst 0]} {
        set worst [list $arrival $start $end $slack]
      }
      dict set covered "$mode [register_name $start] $end" 1
      if {$end_clock eq ""} {
        incr unclocked
      } elseif {$start_clock eq $end_clock} {
        incr same
      } else {
        incr crossing
        if {$mode eq $main_mode} {
          lappend crossing_paths [list $number $start $start_clock $end $end_clock $arrival $slack]
        }
      }
    }
    dict set bound paths [llength $paths]
    dict set bound crossing $crossing
    dict set bound same $same
    dict set bound unclocked $unclocked
    if {![llength $paths]} {
      lappend failures "$place ($mode): no register pair under the bound"
      dict set bound worst ""
    } else {
      set arrival [path_arrival $scene [lindex $worst 1] [lindex $worst 2]]
      dict set bound worst [list $arrival [lindex $worst 3]]
      if {$arrival > [dict get $bound value]} {
        lappend failures [format "%s (%s): %.3f ns over its bound of %s ns" $place $mode $arrival [dict get $bound value]]
      }
    }
    lappend bound_rows $bound
  }

  # --------------------------------------------------------------------------
  # Crossings of the main mode, grouped by bound, clocks and scheme
  # --------------------------------------------------------------------------

  set groups [dict create]
  foreach item $crossing_paths {
    lassign $item number start start_clock end end_clock arrival slack
    set source [register_name $start]
    set target [register_name $end]
    set origin [expr {[instance_of $start] eq "" ? $start : $start_clock}]
    set entry [scheme_of $entries $main_mode $source $target]
    set key [list $number $origin $end_clock $entry]
    dict lappend groups $key $item
  }

  # Paths between two clocks that no bound holds
  set unbounded [dict create]
  set_mode $main_mode
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} {
        continue
      }
      foreach path [find_timing_paths -path_delay max -scenes ${main_mode}_slow -from [get_clocks $launch] \
                      -to [get_clocks $capture] -group_path_count $path_limit \
                      -endpoint_path_count $start_limit -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        if {![dict exists $covered "$main_mode [register_name $start] $end"]} {
          dict lappend unbounded [list $launch $capture] [list $start $end]
        }
      }
    }
  }

  set crossing_rows {}
  dict for {key items} $groups {
    lassign $key number origin end_clock entry
    set bound [lindex $bound_rows [expr {$number - 1}]]
    set sources [lsort -unique [lmap item $items {register_name [lindex $item 1]}]]
    set targets [lsort -unique [lmap item $items {register_name [lindex $item 3]}]]
    set target_cells [lsort -unique [lmap item $items {instance_of [lindex $item 3]}]]
    set depths [lsort -integer -unique [lmap cell $target_cells {chain_depth $block $cell}]]
    set depth [lindex $depths end]
    set worst [lindex [lsort -real -decreasing -index 5 $items] 0]
    set arrival [path_arrival ${main_mode}_slow [lindex $worst 1] [lindex $worst 3]]
    if {$entry} {
      set scheme_entry [lindex $entries [expr {$entry - 1}]]
      set scheme "[dict get $scheme_entry scheme]: [dict get $scheme_entry reason]"
    } else {
      set scheme ""
      lappend failures "crossing from [collapse_names $sources] to [collapse_names $targets] matches no crossing entry"
    }
    set start_clock [lindex $worst 2]
    lappend crossing_rows [dict create \
      sources [collapse_names $sources] source_count [llength $sources] \
      source_clock [expr {$start_clock eq "" ? "none (port)" : $start_clock}] \
      targets [collapse_names $targets] target_count [llength $targets] target_clock $end_clock \
      scheme $scheme depth $depth bound $number place [dict get $bound place] \
      value [dict get $bound value] arrival $arrival slack [lindex $worst 6] paths [llength $items]]
  }
  set crossing_rows [lsort -command {apply {{a b} {
    set order [string compare [dict get $a source_clock] [dict get $b source_clock]]
    if {$order == 0} {
      set order [string compare [dict get $a target_clock] [dict get $b target_clock]]
    }
    if {$order == 0} {
      set order [expr {[dict get $a bound] - [dict get $b bound]}]
    }
    return $order
  }}} $crossing_rows]

  dict for {pair items} $unbounded {
    lassign $pair launch capture
    lappend failures "[llength $items] paths from $launch to $capture under no bound, first [lindex $items 0 0] to [lindex $items 0 1]"
  }

  # --------------------------------------------------------------------------
  # Text
  # --------------------------------------------------------------------------

  emit "Crossing report of [file tail $check_db]"
  emit "Parasitics: $parasitics"
  emit "Crossing entries: [file tail $config_path]"
  emit "Arrival is the data arrival less the launch, at the slow corner (1.08 V, 125 C) with the 5% derate."
  emit "Depth counts the registers in a row from the first one of the destination, each feeding only the next."
  emit ""
  emit "Crossings in mode $main_mode"
  emit ""
  set id 0
  foreach row $crossing_rows {
    incr id
    emit [format "C%-3d %s -> %s" $id [dict get $row source_clock] [dict get $row target_clock]]
    emit [format "     from     %s (%d)" [dict get $row sources] [dict get $row source_count]]
    emit [format "     to       %s (%d)" [dict get $row targets] [dict get $row target_count]]
    emit [format "     scheme   %s" [dict get $row scheme]]
    emit [format "     depth    %s" [dict get $row depth]]
    emit [format "     bound    B%d, %s" [dict get $row bound] [dict get $row place]]
    emit [format "     arrival  %.3f ns against %.3f ns, slack %.3f ns, %d %s" [dict get $row arrival] \
            [dict get $row value] [dict get $row slack] [dict get $row paths] \
            [expr {[dict get $row paths] == 1 ? "path" : "paths"}]]
  }
  emit ""
  set width [tcl::mathfunc::max {*}[lmap bound $bound_rows {string length [dict get $bound place]}]]
  emit [format "%-4s %-*s %6s %6s %6s %7s %6s %6s %9s %9s" \
          bound $width place mode "ns" from to paths cross "arrival" slack]
  foreach bound $bound_rows {
    set id [expr {[lsearch -exact $bound_rows $bound] + 1}]
    set worst [dict get $bound worst]
    emit [format "B%-3d %-*s %6s %6s %6s %7s %6s %6s %9s %9s" $id $width [dict get $bound place] \
            [dict get $bound mode] [dict get $bound value] \
            [expr {[dict exists $bound from_count] ? [dict get $bound from_count] : "-"}] \
            [expr {[dict exists $bound to_count] ? [dict get $bound to_count] : "-"}] \
            [dict get $bound paths] \
            [expr {[dict exists $bound crossing] ? [dict get $bound crossing] : 0}] \
            [expr {$worst eq "" ? "-" : [format %.3f [lindex $worst 0]]}] \
            [expr {$worst eq "" ? "-" : [format %.3f [lindex $worst 1]]}]]
  }
  emit ""
  foreach bound $bound_rows {
    set id [expr {[lsearch -exact $bound_rows $bound] + 1}]
    emit "B$id [dict get $bound place] ([dict get $bound mode])"
    emit "     [normal_text [dict get $bound text]]"
    emit "     reason: [dict get $bound reason]"
    if {[dict exists $bound same] && [dict get $bound same]} {
      emit "     [dict get $bound same] paths under this bound start and end on one clock"
    }
    if {[dict exists $bound unclocked] && [dict get $bound unclocked]} {
      emit "     [dict get $bound unclocked] paths under this bound end at no clocked pin"
    }
  }
} message]} {
  lappend failures "cannot run: $message"
}

# ============================================================================
# Verdict
# ============================================================================

set summary "[llength [lsearch -all -inline $output {C[0-9]*}]] crossings under [llength $bounds] bounds"
if {[llength $failures]} {
  emit ""
  emit "FAIL crossing_report: $summary; [join $failures {; }]"
} else {
  emit ""
  emit "PASS crossing_report: $summary, every bound matches its pins and registers"
}
puts [join $output "\n"]
if {$report_path ne ""} {
  set handle [open $report_path w]
  puts $handle [join $output "\n"]
  close $handle
}
exit [expr {[llength $failures] > 0}]
