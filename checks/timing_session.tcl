# ----------------------------------------------------------------------------
# timing_session.tcl        Modes, corners and parasitics for the checks
# ----------------------------------------------------------------------------

# The script that sources this file names its modes in check_modes and the
# database in CHECK_DB. Each mode gets a scene at each corner.

set checks_dir   [file dirname [file normalize [info script]]]
set project_dir  [file dirname $checks_dir]
source [file join $project_dir flow settings.tcl]
source [file join $project_dir flow parasitics.tcl]

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------

# A script may name the corners it times in check_corners; one corner a
# session picks the port budgets' reference pins as sign-off does
if {![info exists check_corners]} {
  set check_corners {slow fast}
}
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
foreach corner $check_corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}

# ----------------------------------------------------------------------------
# Database and parasitics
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

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}

if {$routed_nets > 0} {
  set parasitics "extracted from $routed_nets routed nets as sign-off extracts them"
  set extraction_dir [file join [file dirname $check_db] extraction]
  file mkdir $extraction_dir
  set extraction_name [file rootname [file tail $check_db]]_check_[pid]
  write_def $extraction_dir/$extraction_name.def
  set spef_files [extract_corners $extraction_dir/$extraction_name.def $extraction_dir/$extraction_name]
  foreach corner $check_corners {
    read_spef -name rc_$corner [dict get $spef_files $corner]
  }
  file delete $extraction_dir/$extraction_name.def {*}[dict values $spef_files] \
    $extraction_dir/$extraction_name.nominal.spef
  set ::clock_tree_built 1
} else {
  set parasitics "estimated from placement, nominal RC"
  source $platform_rc
}

# ----------------------------------------------------------------------------
# Scenes and constraints
# ----------------------------------------------------------------------------

# The constraints are read once the scenes have their parasitics, since the
# port budgets pick their reference pins from the clock arrivals at that time.
# The flow's own settings would free scan_en and tighten the Gray bound, so
# they are cleared and the constraints are read as sign-off reads them.
unset -nocomplain ::env(SCAN_EN_FREE) ::env(GRAY_MAX_DELAY)

# The functional mode reads the speed grade's file, which sets the core
# period, and then the common one
proc mode_constraints {mode} {
  if {$mode ne "func"} {
    return [file join $::project_dir constraints wfp_$mode.sdc]
  }
  if {![info exists ::env(GRADE)] || $::env(GRADE) eq ""} {
    error "GRADE names no speed grade for the functional constraints"
  }
  set file [file join $::project_dir constraints grade$::env(GRADE)_func.sdc]
  if {![file isfile $file]} {
    error "no functional constraints $file for grade $::env(GRADE)"
  }
  return [list $file [file join $::project_dir constraints wfp_func.sdc]]
}

foreach mode $check_modes {
  set_mode $mode
  foreach corner $check_corners {
    if {$routed_nets > 0} {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef rc_$corner
    } else {
      define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    }
  }
  set_propagated_clock [all_clocks]
  set reading_mode $mode
  foreach sdc_file [mode_constraints $mode] {
    read_sdc -mode $mode $sdc_file
  }
  if {[info exists ::env(CHECK_EXTRA_SDC)]} {
    read_sdc -mode $mode $::env(CHECK_EXTRA_SDC)
  }
  set_propagated_clock [all_clocks]
}
if {$routed_nets == 0} {
  estimate_parasitics -placement
}
