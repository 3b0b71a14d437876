# ----------------------------------------------------------------------------
# view_timing.tcl           Port timing in the chip's frame, flat or through a view
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set side    $::env(VIEW_SIDE)
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set points  $::env(VIEW_POINTS)
set output  $::env(VIEW_OUT)

proc fail {message} {
  puts "FAIL view_timing: $message"
  exit 1
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ============================================================================
# Loading
# ============================================================================

# SRAM views exist at -55 C, where the cells' fast corner is at -40 C
set sram_corners {
  slow_1p08V_125C  slow_1p08V_125C
  typ_1p20V_25C    typ_1p20V_25C
  fast_1p32V_m40C  fast_1p32V_m55C
}
if {![dict exists $sram_corners $corner]} {
  fail "unknown corner $corner"
}

if {$side eq "flat"} {
  read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
  }
  read_db $::env(VIEW_DB)

  # The hand-over netlist renames each net that is named after a port it does
  # not reach. The database and sign-off's parasitics get the same names.
  set block [ord::get_db_block]
  set renames {}
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || $net eq [$port getNet]} {
      continue
    }
    set name "[string map {\[ _ \] {}} [$port getName]]_internal"
    lappend renames [$port getName] $name
    $net rename $name
  }
  set spef $::env(VIEW_SPEF)
  if {[llength $renames]} {
    set text [read_file $spef]
    foreach {old new} $renames {
      set pattern "(\n\\*\[0-9\]+ )[string map {\[ \\\[ \] \\\]} $old](\n)"
      if {![regsub $pattern $text "\\1$new\\2" text]} {
        fail "no name $old in the name map of $spef"
      }
    }
    set spef $::env(VIEW_WORK)/renamed_$corner.spef
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
  }
  puts "port-net renames: [expr {[llength $renames] / 2}]"
  read_spef $spef
} elseif {$side eq "view"} {
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design wfp_view
} else {
  fail "unknown side $side"
}

# ============================================================================
# Frame
# ============================================================================

# The chip's frame: the clock edge at the block's clock pin, the tree inside
# propagated, and one external delay, input slew and output load at every pin
source [file join [file dirname [info script]] view_frame.tcl]
set clocks [frame_clocks $mode $::env(VIEW_CORE_PERIOD)]
frame_mode $mode

set clock_ports [lmap clock [dict keys $clocks] {get_ports [dict get $clocks $clock port]}]
set data_inputs [frame_data_inputs $mode]
set outputs     [all_outputs]

if {$side eq "flat"} {
  frame_derate
} elseif {$::env(VIEW_INSTANCE_DERATE) ne "none"} {
  lassign $::env(VIEW_INSTANCE_DERATE) early late
  set_timing_derate -early $early -cell_delay [get_cells u_wfp]
  set_timing_derate -late  $late  -cell_delay [get_cells u_wfp]
}

# ============================================================================
# Measurement
# ============================================================================

set out [open $output w]
puts $out [join {side corner mode point kind pin clock value endpoint} \t]

proc emit {point kind pin clock value endpoint} {
  puts $::out [join [list $::side $::corner $::mode $point $kind $pin $clock \
    [format %.6f [expr {$value * 1e9}]] $endpoint] \t]
}

# Worst path end of one kind through a port whose launch and capture clocks
# are both the given clock
proc worst_end {kind direction port clock} {
  set option [expr {$direction eq "in" ? "-from" : "-to"}]
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $kind $option $port \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained]} {
      continue
    }
    set launch  [$end startpoint_clock]
    set capture [$end target_clk]
    if {$launch eq "NULL" || $capture eq "NULL" ||
        [get_name $launch] ne $clock || [get_name $capture] ne $clock} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Longest delay from a port to an endpoint of the same clock, which a bound
# that ignores clock latency holds. Every clock takes its turn, so every
# endpoint is seen.
proc longest_path {port clock} {
  set longest 0.0
  set endpoint -
  foreach end [sta::find_timing_paths -path_delay max -from $port \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$end is_unconstrained] || [$end target_clk] eq "NULL" ||
        [get_name [$end startpoint_clock]] ne $clock || [get_name [$end target_clk]] ne $clock} {
      continue
    }
    if {[$end data_arrival_time] > $longest} {
      set longest [$end data_arrival_time]
      set endpoint [get_full_name [$end pin]]
    }
  }
  return [list $longest $endpoint]
}

foreach point $points {
  lassign $point point_name transition load
  set_input_transition $transition [concat $clock_ports $data_inputs]

  # The largest point loads each output at the last load of its own table
  if {$load eq "table"} {
    set loads [dict create]
    foreach line [split [read_file $::env(VIEW_LOADS)] "\n"] {
      if {[regexp {^(\S+) ([0-9.eE+-]+)$} $line -> pin value]} {
        dict set loads $pin $value
      }
    }
    foreach port $outputs {
      if {![dict exists $loads [get_name $port]]} {
        fail "no largest load of [get_name $port] in $::env(VIEW_LOADS)"
      }
      set_load [dict get $loads [get_name $port]] $port
    }
  } else {
    set_load $load $outputs
  }

  dict for {clock setting} $clocks {
    # Every delay refers to one clock at a time, so that each port is timed
    # against the clock that launches or captures it
    foreach other [dict keys $clocks] {
      catch {unset_input_delay -clock $other $data_inputs}
      catch {unset_output_delay -clock $other $outputs}
    }
    set_input_delay  0.0 -clock $clock $data_inputs
    set_output_delay 0.0 -clock $clock $outputs

    foreach port $data_inputs {
      set name [get_name $port]
      set end [worst_end max in $port $clock]
      if {$end ne ""} {
        emit $point_name setup $name $clock [expr {[$end target_clk_time] - [$end slack]}] [get_full_name [$end pin]]
        if {$side eq "flat"} {
          lassign [longest_path $port $clock] delay endpoint
          emit $point_name path_delay $name $clock $delay $endpoint
        }
      }
      set end [worst_end min in $port $clock]
      if {$end ne ""} {
        emit $point_name hold $name $clock [expr {-[$end slack] - [$end target_clk_time]}] [get_full_name [$end pin]]
      }
    }
    foreach port $outputs {
      set name [get_name $port]
      set end [worst_end max out $port $clock]
      if {$end ne ""} {
        emit $point_name output_late $name $clock [$end data_arrival_time] -
      }
      set end [worst_end min out $port $clock]
      if {$end ne ""} {
        emit $point_name output_early $name $clock [$end data_arrival_time] -
      }
    }

    # Insertion at the registers and macros, flat only; the view's arcs are
    # read from its tables
    if {$side eq "flat"} {
      with_output_to_variable text [list report_clock_latency -clocks $clock -digits 6]
      if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
        fail "no latency of $clock in:\n$text"
      }
      emit $point_name insertion_early [dict get $setting port] $clock [expr {$early * 1e-9}] -
      emit $point_name insertion_late  [dict get $setting port] $clock [expr {$late * 1e-9}] -
    }
  }
}
close $out
puts "PASS view_timing: $side $corner $mode written to $output"
