# ----------------------------------------------------------------------------
# gate_clones.tcl           Core clock gates copied for spread register groups
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

# Without constraints: nothing here is timed
load_stage global_place 0

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [core_box]
set gate_clone_span [expr {([microns [$core xMax]] - [microns [$core xMin]]) / $tap_count}]
puts [format "longest run of a gate's registers: %.1f um" $gate_clone_span]

# ============================================================================
# Groups along the strip
# ============================================================================

# A gate's registers can lie along much of the strip, as the sequencer's
# stage registers and the working kernel do. A gate at their centre would
# then drive a long gated tree, whose far ends come late. Such a group is cut
# along the strip into runs no longer than a trunk slice, of at least
# gate_clone_least registers each, and every run after the first gets a copy
# of the gate at its centre, on the same clock, enable and test enable.
proc run_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}

proc runs_of {loads} {
  set sorted [lsort -real -index 1 [lmap load $loads {
    list $load [microns [lindex [[$load getInst] getLocation] 0]]
  }]]
  set runs {}
  set run {}
  set start ""
  foreach entry $sorted {
    lassign $entry load x
    if {$start ne "" && $x - $start > $::gate_clone_span && [llength $run] >= $::gate_clone_least} {
      lappend runs $run
      set run {}
      set start ""
    }
    if {$start eq ""} {
      set start $x
    }
    lappend run $load
  }
  # A short last run joins the one before
  if {[llength $run] < $::gate_clone_least && [llength $runs] > 0} {
    set last [lindex $runs end]
    set runs [lreplace $runs end end [concat $last $run]]
  } else {
    lappend runs $run
  }
  return $runs
}

set gate_master [$db findMaster $clock_gate_cell]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}

set copies 0
set copied_gates 0
set report [open $reports_dir/gate_clones.rpt w]
puts $report [format "%-60s %9s %9s %6s" gate registers span_um copies]
foreach gate $gates {
  set clock_pin [$gate findITerm $clock_gate_clock_pin]
  if {[clock_domain [$clock_pin getNet]] ne "core"} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} {
    continue
  }
  set xs [lmap load $loads {microns [lindex [[$load getInst] getLocation] 0]}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set runs [runs_of $loads]
  puts $report [format "%-60s %9d %9.1f %6d" [plain_name $gate] [llength $loads] $span \
    [expr {[llength $runs] - 1}]]

  set index 0
  foreach run $runs {
    lassign [run_centre $run] x y
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach load $run {
        $load disconnect
        $load connect $net
      }
      incr copies
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  if {[llength $runs] > 1} {
    incr copied_gates
  }
}
close $report
puts "core clock gates: [llength $gates] in all, $copied_gates copied, $copies copies added"

connect_supplies
save_stage gate_clones
