# ----------------------------------------------------------------------------
# timing_session.tcl        Modes, corners and parasitics for the checks
# ----------------------------------------------------------------------------

# The script that sources this file names its modes in check_modes and the
# database in CHECK_DB. Each mode gets a slow and a fast scene.

set checks_dir   [file dirname [file normalize [info script]]]
set project_dir  [file dirname $checks_dir]
source [file join $project_dir flow settings.tcl]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

set corner_libs(slow) $slow_libs
set corner_libs(fast) [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)]} {
  error "CHECK_DB names no database"
}
set check_db $::env(CHECK_DB)
if {![file isfile $check_db]} {
  error "no database $check_db"
}
read_db $check_db
set block [ord::get_db_block]

# The flow's own settings would free scan_en and tighten the Gray bound, so
# they are cleared and the constraints are read as sign-off reads them
unset -nocomplain ::env(SCAN_EN_FREE) ::env(GRAY_MAX_DELAY)

foreach mode $check_modes {
  set reading_mode $mode
  read_sdc -mode $mode [file join $project_dir constraints wfp_$mode.sdc]
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    read_sdc -mode $mode $::env(CHECK_EXTRA_SDC)
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

# The platform's extraction rules are nominal only. Capacitance is scaled by
# 1.12 at the slow corner and 0.88 at the fast one, the spread of the kit's
# other rule sets, as sign-off's extraction does.
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88

if {$routed_nets > 0} {
  set parasitics "extracted from $routed_nets routed nets"

  # The flow's wire values lower the cut resistance that the database holds,
  # so each cut layer takes the technology LEF's value again, as sign-off does
  set channel [open $tech_lef]
  set layer ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set is_cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  close $channel

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set nominal_file [file tempfile nominal_path .spef]
  close $nominal_file
  write_spef $nominal_path
  set channel [open $nominal_path]
  set nominal [read $channel]
  close $channel
  file delete $nominal_path
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $nominal -> unit_value unit_name]} {
    error "the extracted SPEF has no *C_UNIT line"
  }
  foreach corner {slow fast} {
    set scaled_unit [expr {$unit_value * $capacitance_scale($corner)}]
    set corner_file [file tempfile corner_path .spef]
    puts -nonewline $corner_file [regsub -line {^\*C_UNIT\s.*$} $nominal "*C_UNIT $scaled_unit $unit_name"]
    close $corner_file
    read_spef -name rc_$corner $corner_path
    file delete $corner_path
  }
  unset nominal
} else {
  set parasitics "estimated from placement, nominal RC"
  source $platform_rc
}

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------

foreach mode $check_modes {
  foreach corner {slow fast} {
    if {$routed_nets > 0} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef rc_$corner
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$routed_nets == 0} {
  estimate_parasitics -placement
}
