# ----------------------------------------------------------------------------
# common.tcl                Loading and saving of flow stages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

set_thread_count $thread_count
set stage_start [clock milliseconds]

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc apply_layout_settings {} {
  set_dont_use $::dont_use_cells
  source $::platform_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every stage after the floorplan starts from the database of the one before
proc load_stage {previous {constraints 1}} {
  read_libraries
  read_db $::results_dir/$previous.odb
  if {$constraints} {
    foreach sdc_file $::env(SDC_FILE) {
      read_sdc $sdc_file
    }
  }
  apply_layout_settings
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  save_runtime $name
}

proc save_runtime {name} {
  set seconds [expr {([clock milliseconds] - $::stage_start) / 1000.0}]
  set log [open $::reports_dir/runtime.rpt a]
  puts $log [format "%-14s %8.1f s  %s" $name $seconds [clock format [clock seconds] -format %H:%M:%S]]
  close $log
}

# A step that needs a command of the router's own stands in a hook of the
# tools folder, named by FLOW_HOOKS
proc source_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    error "FLOW_HOOKS names no folder for the hook $name"
  }
  uplevel #0 [list source [file join $::env(FLOW_HOOKS) $name.tcl]]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] eq "BLOCK"}]
}

# Instance name as written in the netlist, without the escapes that the
# database keeps before brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Macro inside a memory wrapper, found by its master type and instance name
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst] && [string match "$wrapper.*" [plain_name $inst]]} {
      return $inst
    }
  }
  error "no macro inside $wrapper"
}

proc master_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc master_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Area of a row of macros and the halos that lie inside the core
proc macro_row_area {wrappers open_sides} {
  set width 0.0
  set height 0.0
  foreach wrapper $wrappers {
    set macro [find_macro $wrapper]
    set width [expr {$width + [master_width $macro]}]
    set height [expr {max($height, [master_height $macro])}]
  }
  set width [expr {$width + ([llength $wrappers] - 1) * $::macro_gap + $open_sides * $::macro_halo}]
  return [expr {$width * ($height + $::macro_halo)}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the clock mux at the root of its domain
proc clock_domain {net} {
  global domain_cache domain_roots
  set name [$net getName]
  if {[info exists domain_cache($name)]} {
    return $domain_cache($name)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "clock net $name has no driving cell"
  }
  set inst [$driver getInst]
  set inst_name [plain_name $inst]
  if {[dict exists $domain_roots $inst_name]} {
    set domain [dict get $domain_roots $inst_name]
  } else {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "cannot trace clock net $name through $inst_name"
    }
    set domain [clock_domain [$input getNet]]
  }
  set domain_cache($name) $domain
  return $domain
}

# Every supply pin must be on a net, cells added by repair included
proc check_supply_pins {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
  }
}
