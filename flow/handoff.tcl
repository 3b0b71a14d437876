# ----------------------------------------------------------------------------
# handoff.tcl               Abstract, timing views, netlist and SPEF for the chip
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] back_settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)
set final_db    $::env(HANDOFF_DB)
set final_def   $::env(HANDOFF_DEF)
set step        $::env(HANDOFF_STEP)
file mkdir $handoff_dir

# ============================================================================
# Corners
# ============================================================================

# The kit's extraction rules hold a single nominal model, so the slow and
# fast views scale its capacitance by 12%, the spread that sign-off applies.
# The parasitics are sign-off's own extraction of the final DEF.
set view_corners {
  slow_1p08V_125C  {slow_1p08V_125C  1.12}
  typ_1p20V_25C    {typ_1p20V_25C    1.00}
  fast_1p32V_m40C  {fast_1p32V_m55C  0.88}
}

# ============================================================================
# Loading
# ============================================================================

# Port buffering leaves the net ahead of each record port buffer with the
# port's name. In Verilog that name would be the port itself, so the netlist
# writer renames it while SPEF and SDC keep it. Every session renames these
# nets alike before it writes a view, so that the views agree.
proc rename_port_shadows {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || $net eq [$port getNet]} {
      continue
    }
    set name "[string map {\[ _ \] {}} [$port getName]]_internal"
    if {[$block findNet $name] ne "NULL"} {
      error "net $name exists already"
    }
    $net rename $name
    incr renamed
  }
  puts "renamed $renamed nets named after ports they do not reach"
}

proc load_final {{libraries {}}} {
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db $::final_db
  rename_port_shadows
}

# ============================================================================
# Checks
# ============================================================================

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Signal and supply ports in the PINS section of the DEF
proc def_ports {path} {
  set handle [open $path]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^PINS } $line]} {
      set inside 1
    } elseif {[regexp {^END PINS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
      lappend ports [string map {\\ ""} $name]
    }
  }
  close $handle
  return [lsort $ports]
}

proc compare_names {what found wanted} {
  set missing [lmap name $wanted {expr {$name in $found ? [continue] : $name}}]
  set extra   [lmap name $found {expr {$name in $wanted ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$what: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  }
  puts "PASS $what: [llength $found] names"
}

# Text of the group that opens after the given index, braces matched
proc group_body {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" {incr depth}
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $index]
        }
      }
    }
  }
  error "unbalanced group at $start"
}

# Pin names of the one cell in a written Liberty file, bus bits included
proc liberty_pins {text} {
  set pins {}
  foreach {match name} [regexp -all -inline {[^_]pin\("([^"]+)"\)} $text] {
    lappend pins $name
  }
  return [lsort $pins]
}

# First entry of a table in the late timing group of a pin that relates it
# to a clock. The model writes early times in a second group with an sdf_cond.
proc liberty_value {text pin clock type table} {
  set at [string first "pin(\"$pin\")" $text]
  if {$at < 0} {
    fail "no pin $pin in the Liberty"
  }
  set body [group_body $text $at]
  set start 0
  while {[set at [string first "timing()" $body $start]] >= 0} {
    set group [group_body $body $at]
    set start [expr {$at + [string length $group]}]
    if {[string first sdf_cond $group] >= 0 ||
        ![regexp "related_pin : \"$clock\";" $group] ||
        ![regexp "timing_type : $type;" $group]} {
      continue
    }
    if {[regexp "$table\\(\[^)\]*\\) \\\{\\s*values\\(\"(\[-0-9.eE+\]+)" $group -> value]} {
      return $value
    }
  }
  fail "no $type $table from $clock at $pin"
}

# ============================================================================
# Abstract and netlist
# ============================================================================

if {$step eq "abstract"} {
  load_final

  # Every layer that the block uses, Metal1 to TopMetal1, is blocked over the
  # whole die, pins included, because the chip routes nothing across the
  # block below TopMetal2
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_name.lef

  # Fill carries no signal, so the netlist leaves it out. The kit needs no
  # tap cells, and antenna diodes stay in.
  write_verilog -remove_cells $fill_cells $handoff_dir/$design_name.v

  set lef [read_file $handoff_dir/$design_name.lef]
  set lef_pins {}
  foreach {match name} [regexp -all -inline {\n\s*PIN\s+(\S+)} $lef] {
    lappend lef_pins [string map {\\ ""} $name]
  }
  compare_names "LEF pins against DEF ports" [lsort $lef_pins] [def_ports $final_def]

  set layers [lsort -unique [lmap {match layer} [regexp -all -inline {LAYER\s+(\S+)\s*;} \
                [string range $lef [string first OBS $lef] end]] {set layer}]]
  if {"TopMetal2" in $layers || "TopMetal1" ni $layers || "Metal1" ni $layers} {
    fail "LEF obstructions on $layers"
  }
  puts "PASS LEF obstructions on $layers"

  set netlist [read_file $handoff_dir/$design_name.v]
  set fills [regexp -all {\msg13g2_fill_} $netlist]
  if {$fills} {
    fail "$fills fill cells in the netlist"
  }
  puts "PASS netlist without fill"
}

# ============================================================================
# Timing view and parasitics of one corner
# ============================================================================

if {$step eq "corner"} {
  set corner $::env(HANDOFF_CORNER)
  lassign [dict get $view_corners $corner] sram_corner scale

  # The view check's bad input writes a corner's view from parasitics at
  # another corner's scale
  if {[info exists ::env(HANDOFF_SCALE)] && $::env(HANDOFF_SCALE) ne ""} {
    set scale $::env(HANDOFF_SCALE)
    puts "capacitance scale $scale, not the corner's own"
  }
  set libs [list $cell_lib_dir/sg13g2_stdcell_$corner.lib]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$sram_corner.lib
  }
  load_final $libs

  set spef $handoff_dir/${design_name}_$corner.spef
  set work_dir $::env(HANDOFF_WORK)/extraction
  file mkdir $work_dir
  set files [extract_corners $final_def $work_dir/$design_name.$corner [dict create $corner $scale]]
  file rename -force [dict get $files $corner] $spef

  read_spef $spef

  # The environment of the make rule reads the functional constraints as
  # sign-off does and without port drivers
  set ::clock_tree_built 1
  foreach sdc_file $::env(SDC_FILE) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $handoff_dir/${design_name}_$corner.lib

  # Checks of the two views. Unread SRAM data outputs and the unread lane
  # flag inputs have no wire, and no entry in the SPEF.
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr nets
    }
  }
  set spef_nets [regexp -all -line {^\*D_NET } [read_file $spef]]
  if {$spef_nets != $nets} {
    fail "SPEF holds $spef_nets nets of $nets"
  }
  puts "PASS SPEF nets: $spef_nets"

  set signal_ports [lmap port [def_ports $final_def] {
    expr {$port in [list $power_net $ground_net] ? [continue] : $port}
  }]
  set liberty [read_file $handoff_dir/${design_name}_$corner.lib]
  compare_names "Liberty pins against DEF ports" [liberty_pins $liberty] $signal_ports
}

# ============================================================================
# Timing view of a test mode at one corner
# ============================================================================

# The corner's hand-over parasitics and the mode's own constraints, without
# port drivers, in a session of its own as for the functional view
if {$step eq "mode_view"} {
  set corner $::env(HANDOFF_CORNER)
  set mode   $::env(HANDOFF_MODE)
  set sram_corner [lindex [dict get $view_corners $corner] 0]
  set libs [list $cell_lib_dir/sg13g2_stdcell_$corner.lib]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$sram_corner.lib
  }
  load_final $libs
  read_spef $handoff_dir/${design_name}_$corner.spef

  set ::clock_tree_built 1
  foreach sdc_file $::env(HANDOFF_SDC) {
    read_sdc $sdc_file
  }
  set_propagated_clock [all_clocks]

  set view $handoff_dir/${design_name}_${mode}_$corner.lib
  write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $view

  set signal_ports [lmap port [def_ports $final_def] {
    expr {$port in [list $power_net $ground_net] ? [continue] : $port}
  }]
  set liberty [read_file $view]
  compare_names "Liberty pins against DEF ports" [liberty_pins $liberty] $signal_ports
  if {![regexp {related_pin : "test_clk";} $liberty]} {
    fail "no arc of test_clk in $view"
  }
  puts "PASS $mode view at $corner"
}

# ============================================================================
# Constraints as the chip reads them
# ============================================================================

# All three corners are loaded, so that each port budget refers to the
# register whose clock arrival lies nearest the mean at every corner
if {$step eq "constraints"} {
  define_corners {*}[dict keys $view_corners]
  dict for {corner setting} $view_corners {
    set sram_corner [lindex $setting 0]
    read_liberty -corner $corner $cell_lib_dir/sg13g2_stdcell_$corner.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
    }
  }
  load_final
  dict for {corner setting} $view_corners {
    read_spef -corner $corner $handoff_dir/${design_name}_$corner.spef
  }

  set ::clock_tree_built 1
  foreach sdc_file $::env(HANDOFF_SDC) {
    read_sdc $sdc_file
  }
  write_sdc -digits 4 $handoff_dir/$::env(HANDOFF_SDC_NAME)
}

# ============================================================================
# Arcs across corners
# ============================================================================

# A clock-to-output and a setup time must each shrink from slow to fast. The
# setup is negative, because the lane clock reaches its first register later
# than the data, so its magnitude is compared.
if {$step eq "arcs"} {
  set report [open $handoff_dir/arcs.rpt w]
  puts $report [format "%-16s %14s %14s" corner "rec_valid ns" "lane setup ns"]
  set previous {}
  foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    set liberty [read_file $handoff_dir/${design_name}_$corner.lib]
    set output [liberty_value $liberty rec_valid core_clk rising_edge cell_rise]
    set setup  [liberty_value $liberty {lane_data0[0]} lane_clk0 setup_rising rise_constraint]
    puts $report [format "%-16s %14.4f %14.4f" $corner $output $setup]
    if {[llength $previous] && ($output >= [lindex $previous 0] || abs($setup) >= abs([lindex $previous 1]))} {
      close $report
      fail "$corner arcs not below those of the corner before"
    }
    set previous [list $output $setup]
  }
  close $report
  puts [read_file $handoff_dir/arcs.rpt]
  puts "PASS arcs fall from slow to fast"
}

# ============================================================================
# Spare cells
# ============================================================================

# One line a spare cell for a metal-only change, with the clock domain and
# the scan chain place of each flip-flop. The chains are those of the
# stitching, which the scan shift check holds against the final netlist.
if {$step eq "spares"} {
  source [file join [file dirname [info script]] common.tcl]
  load_final

  set chain_places [dict create]
  foreach line [split [read_file $::env(HANDOFF_CHAINS)] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
      dict set chain_places $flop [list $chain $position]
    }
  }

  set block [ord::get_db_block]
  set scan_masters [dict values $scan_twins]
  set rows {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {![regexp {^spare_(.+)_g(\d+)_} $name -> unit group]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set domain -
    set chain -
    set position -
    if {$master in $scan_masters} {
      set domain [clock_domain [[$inst findITerm CLK] getNet]]
      if {![dict exists $chain_places $name]} {
        fail "spare flip-flop $name is in no chain of $::env(HANDOFF_CHAINS)"
      }
      lassign [dict get $chain_places $name] chain position
    }
    # A cell that a metal change has connected is not free for the next one
    set use free
    if {[string match sg13g2_tie* $master]} {
      set use tie
    } elseif {$master in $scan_masters} {
      if {![string match spare_*_tie_* [[[$inst findITerm D] getNet] getName]]} {
        set use used
      }
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set use used
        }
      }
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name $master [microns $x] [microns $y] [$inst getOrient] $unit \
      [scan $group %d] $domain $chain $position $use]
  }
  if {![llength $rows]} {
    fail "no spare cells in $final_db"
  }

  set list [open $handoff_dir/spares.txt w]
  puts $list "# Spare cells of the $design_name block for metal-only changes"
  puts $list "# Generated by make handoff (flow/handoff.tcl) from $final_db; do not edit"
  puts $list "#"
  puts $list "# Gate inputs are tied low by the group's own tie cells and gate outputs are open,"
  puts $list "# but on a cell marked used, which a metal change has connected."
  puts $list "# Flip-flops have D and RESET_B tied high, CLK on a leaf of their domain's tree,"
  puts $list "# SCE on $scan_enable_port and SCD in the chain given. Places are the lower left"
  puts $list "# corners in um, in the coordinates of the DEF."
  puts $list ""
  puts $list [format "%-32s %-17s %9s %9s %-6s %-15s %5s %-7s %5s %8s %-4s" \
    instance master "x um" "y um" orient unit group domain chain position use]
  foreach row [lsort -integer -index 6 [lsort -index 0 $rows]] {
    puts $list [format "%-32s %-17s %9.2f %9.2f %-6s %-15s %5d %-7s %5s %8s %-4s" {*}$row]
  }
  close $list
  set used [llength [lsearch -all -index 10 $rows used]]
  puts "PASS spare list: [llength $rows] cells in [llength [lsort -unique [lmap row $rows {lindex $row 6}]]] groups,\
    $used used"
}

# ============================================================================
# List of the folder
# ============================================================================

# Every file of the folder must have a line here, so that nothing unlisted
# reaches the chip
if {$step eq "list"} {
  set descriptions [list \
    $design_name.odb                  "final layout database, which the DEF was written from" \
    $design_name.def                  "final layout DEF, as given to sign-off" \
    $design_name.gds                  "merged GDS with the kit's cells and SRAMs" \
    $design_name.lef                  "abstract: outline, pins, Metal1 to TopMetal1 blocked" \
    $design_name.v                    "final netlist with scan, without fill" \
    ${design_name}_slow_1p08V_125C.lib  "timing view, slow corner (1.08 V, 125 C)" \
    ${design_name}_typ_1p20V_25C.lib    "timing view, typical corner (1.20 V, 25 C)" \
    ${design_name}_fast_1p32V_m40C.lib  "timing view, fast corner (1.32 V, -40 C)" \
    ${design_name}_shift_slow_1p08V_125C.lib   "timing view of scan shift, slow corner" \
    ${design_name}_shift_typ_1p20V_25C.lib     "timing view of scan shift, typical corner" \
    ${design_name}_shift_fast_1p32V_m40C.lib   "timing view of scan shift, fast corner" \
    ${design_name}_capture_slow_1p08V_125C.lib "timing view of scan capture, slow corner" \
    ${design_name}_capture_typ_1p20V_25C.lib   "timing view of scan capture, typical corner" \
    ${design_name}_capture_fast_1p32V_m40C.lib "timing view of scan capture, fast corner" \
    ${design_name}_slow_1p08V_125C.spef "parasitics, slow corner (capacitance x1.12)" \
    ${design_name}_typ_1p20V_25C.spef   "parasitics, typical corner" \
    ${design_name}_fast_1p32V_m40C.spef "parasitics, fast corner (capacitance x0.88)" \
    ${design_name}_func_125.sdc       "functional constraints, 125 MHz grade (8.0 ns)" \
    ${design_name}_shift.sdc          "scan shift constraints, both grades" \
    ${design_name}_capture.sdc        "scan capture constraints, both grades" \
    arcs.rpt                          "two arcs of each timing view across the corners" \
    crossings.rpt                     "clock-domain crossings, their bounds and arrivals" \
    gray_bus.rpt                      "Gray pointer bits at the slow and fast corners" \
    lane_latency_125.rpt              "lane latency per lane on the netlist, at 8.0 ns" \
    pins.rst                          "pin order by edge, from the DEF" \
    spares.txt                        "spare cells: place, domain and scan chain" \
    view_check.rpt                    "every view against flat timing, pin by pin" \
    view_exceptions.rpt               "reset pins: view arcs against the block's bound" \
    view_check_bad.rpt                "bad inputs of the view check, each failing" \
    abstract_access.rpt               "pins routed to the abstract, chip straps joined" \
    abstract_access_bad.rpt           "bad inputs of the pin access check, each failing" \
    files.txt                         "this list"]

  # A part signed off at one grade has that grade's views alone, and a part
  # made in metal on another's base layers lists where its GDS differs
  set grades $::env(HANDOFF_GRADES)
  if {115 in $grades} {
    lappend descriptions \
      ${design_name}_func_115.sdc     "functional constraints, 115 MHz grade (8.695 ns)" \
      lane_latency_115.rpt            "lane latency per lane on the netlist, at 8.695 ns"
  }
  if {$::env(HANDOFF_BASE_GDS) ne ""} {
    lappend descriptions gds_layers.rpt "layers in which the GDS differs from $::env(HANDOFF_BASE_GDS)"
  }

  # Commit of the scripts that made the folder
  set project_dir [file dirname [file dirname [file normalize [info script]]]]
  set describe [exec git -C $project_dir describe --always --dirty]
  set revision [exec git -C $project_dir rev-parse HEAD]
  set status [string trim [exec git -C $project_dir status --porcelain --untracked-files=no]]
  set changed [expr {$status eq "" ? 0 : [llength [split $status "\n"]]}]

  # The layout must be the one that both grades' sign-off records judged, and
  # the constraints the ones that they read: each record hashes its grade's
  # file and the common functional constraints, which it reads in that order.
  # They must also be as committed.
  set compared {}
  set verdicts {}
  set records [list $::env(SIGNOFF_REPORT) constraints/grade125_func.sdc]
  if {115 in $grades} {
    lappend records $::env(SIGNOFF_REPORT_115) constraints/grade115_func.sdc
  }
  foreach {record grade_file} $records {
    if {![file isfile $record]} {
      fail "no sign-off record $record"
    }
    set record_text [read_file $record]
    if {![regexp {"verdict"\s*:\s*"([A-Z]+)"} $record_text -> verdict]} {
      fail "no verdict in $record"
    }
    lappend verdicts "$verdict in $record"
    foreach {name source} [list $design_name.def $final_def $design_name.gds $::env(HANDOFF_GDS) \
                             $grade_file [file join $project_dir $grade_file] \
                             constraints/wfp_func.sdc [file join $project_dir constraints wfp_func.sdc] \
                             constraints/wfp_shift.sdc [file join $project_dir constraints wfp_shift.sdc] \
                             constraints/wfp_capture.sdc [file join $project_dir constraints wfp_capture.sdc]] {
      # The layout's own paths first: a record of a change in metal also
      # hashes its start, whose path ends alike
      set suffix [expr {[string match constraints/* $name] ? $name : "final/$name"}]
      set exact [expr {[string match constraints/* $name] ? $name : $source}]
      if {![regexp "\"([string map {. \\.} $exact])\"\\s*:\\s*\"(\[0-9a-f\]+)\"" $record_text -> key judged] &&
          ![regexp "\"(\[^\"\]*$suffix)\"\\s*:\\s*\"(\[0-9a-f\]+)\"" $record_text -> key judged]} {
        fail "$record holds no hash of $suffix"
      }
      set present [lindex [exec sha256sum $source] 0]
      if {$present ne $judged} {
        fail "$source differs from the $key that sign-off judged"
      }
      lappend compared $key
    }
  }
  set compared [lsort -unique $compared]
  if {[catch {exec git -C $project_dir diff --quiet HEAD -- constraints}]} {
    fail "constraints differ from the commit $revision"
  }
  set verdict [join $verdicts {; }]

  if {[string trim $::env(HANDOFF_RUN)] eq ""} {
    fail "HANDOFF_RUN names no run that made the layout"
  }

  # An ECO keeps the pins of the release that it starts from
  set pin_line "new, written to the integration notes"
  if {[info exists ::env(PIN_REFERENCE)] && $::env(PIN_REFERENCE) ne ""} {
    set reference [file join $project_dir $::env(PIN_REFERENCE)]
    if {![file isfile $reference]} {
      fail "no pin table $reference to compare with"
    }
    if {[read_file $reference] ne [read_file $handoff_dir/pins.rst]} {
      fail "pins.rst differs from $::env(PIN_REFERENCE)"
    }
    set pin_line "unchanged, equal to $::env(PIN_REFERENCE)"
    puts "PASS pin table: $pin_line"
  }

  # The abstract of a part made in metal must be its base's
  set abstract_line "written from the database"
  if {$::env(HANDOFF_BASE_LEF) ne ""} {
    if {![file isfile $::env(HANDOFF_BASE_LEF)]} {
      fail "no abstract $::env(HANDOFF_BASE_LEF) to compare with"
    }
    if {[read_file $::env(HANDOFF_BASE_LEF)] ne [read_file $handoff_dir/$design_name.lef]} {
      fail "$design_name.lef differs from $::env(HANDOFF_BASE_LEF)"
    }
    set abstract_line "equal to $::env(HANDOFF_BASE_LEF)"
    puts "PASS abstract: $abstract_line"
  }

  set rows {}
  set unlisted {}
  foreach path [lsort [glob -nocomplain -directory $handoff_dir *]] {
    set name [file tail $path]
    if {$name eq "files.txt"} {
      continue
    }
    if {![dict exists $descriptions $name]} {
      lappend unlisted $name
      continue
    }
    lappend rows [list $name [file size $path] [dict get $descriptions $name] [lindex [exec sha256sum $path] 0]]
  }
  if {[llength $unlisted]} {
    fail "files without a description: $unlisted"
  }
  set missing [lmap name [dict keys $descriptions] {
    expr {$name eq "files.txt" || [file exists $handoff_dir/$name] ? [continue] : $name}
  }]
  if {[llength $missing]} {
    fail "files missing from the folder: $missing"
  }

  # Copies of the layout must equal their sources
  foreach {name source} [list $design_name.odb $final_db $design_name.def $final_def $design_name.gds $::env(HANDOFF_GDS)] {
    if {[lindex [exec sha256sum $source] 0] ne [lindex [exec sha256sum $handoff_dir/$name] 0]} {
      fail "$name differs from $source"
    }
  }

  set list [open $handoff_dir/files.txt w]
  puts $list "Hand-over folder of the $design_name block"
  puts $list ""
  puts $list [format "%-14s %s" "Made" "[clock format [clock seconds] -gmt 1 -format {%Y-%m-%d %H:%M UTC}] by make handoff"]
  puts $list [format "%-14s %s" "Commit" "$describe ($revision)"]
  puts $list [format "%-14s %s" "Working tree" [expr {$changed ? "dirty, $changed tracked files changed" : "clean"}]]
  puts $list [format "%-14s %s" "Layout run" $::env(HANDOFF_RUN)]
  puts $list [format "%-14s %s" "Database" $final_db]
  puts $list [format "%-14s %s" "Sign-off" "$verdict; their hashes of [join $compared {, }] match"]
  puts $list [format "%-14s %s" "Constraints" "as committed and as the records hash them, wfp_func.sdc sha256 [lindex [exec sha256sum [file join $project_dir constraints wfp_func.sdc]] 0]"]
  puts $list [format "%-14s %s" "Pin table" $pin_line]
  puts $list [format "%-14s %s" "Abstract" $abstract_line]
  puts $list ""
  puts $list [format "%-32s %12s  %-54s %s" file bytes content sha256]
  foreach row $rows {
    puts $list [format "%-32s %12d  %-54s %s" {*}$row]
  }
  puts $list ""
  puts $list "The netlist, SPEF and SDC rename each net that is named after a port it does not"
  puts $list "reach (rec_valid_internal, for example), where the database and the DEF keep the name."
  close $list
  puts [read_file $handoff_dir/files.txt]
  puts "PASS list of [llength $rows] files"
}
