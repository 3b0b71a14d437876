# ----------------------------------------------------------------------------
# gray_stage_routed.tcl     Gray bit inverter at the far corner, rerouted
# ----------------------------------------------------------------------------

# Takes the cell between the pointer register of lane 3, bit 2 and its first
# stage to the south-west corner of the core, about 2.1 mm from both, and
# routes its nets again. The bit then crosses the block twice, where a moved
# first stage has it cross once, and the cell switches on the slow edge that
# the register's Q leaves at the far end of the first crossing.
set project_dir [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $project_dir flow settings.tcl]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
source $platform_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ----------------------------------------------------------------------------
# Register, stage and the cell between
# ----------------------------------------------------------------------------

set stage ""
set launch ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {g_lane?3?.u_lane_fifo.g_sync?2?.u_sync.stage1*} $name]} {
    lappend stage $inst
  } elseif {[string match {g_lane?3?.u_lane_fifo.write_gray?2?*} $name]} {
    lappend launch $inst
  }
}
if {[llength $stage] != 1 || [llength $launch] != 1} {
  error "found [llength $stage] stages and [llength $launch] pointer registers"
}

# The register resets to one, so synthesis keeps its complement and an
# inverter restores the bit ahead of the first stage
set between [[[[$stage findITerm D] getNet] getFirstOutput] getInst]
set launch_net [[$launch findITerm Q] getNet]
set inputs [lmap pin [$between getITerms] {
  if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
  $pin getNet
}]
if {$between eq $launch || $inputs ne [list $launch_net]} {
  error "no single cell between [$launch getName] and [$stage getName]"
}

# ----------------------------------------------------------------------------
# Move and legalize
# ----------------------------------------------------------------------------

# Fill goes first so that the legalizer finds the corner's free sites, and
# comes back with the masters that the layout had
set fill_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_masters [[$inst getMaster] getName]
  }
}
set fill_masters [lsort -unique $fill_masters]
if {[llength $fill_masters]} {
  remove_fillers
}
if {$routed} {
  global_route -start_incremental
}

# A member of the exclusive fence would be put back inside it
set group [$between getGroup]
if {$group ne "NULL"} {
  $group removeInst $between
}
set core [$block getCoreArea]
set from [$between getLocation]
$between setLocation [$core xMin] [$core yMin]
detailed_placement
check_placement

if {$routed} {
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(BAD_DB)]_drc.rpt -verbose 1
}
if {[llength $fill_masters]} {
  filler_placement $fill_masters
  global_connect
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set units [$block getDbUnitsPerMicron]
lassign [$between getLocation] x y
set lines [list [format "moved %s (%s) from %.2f %.2f to %.2f %.2f um" \
  [$between getName] [[$between getMaster] getName] \
  [expr {[lindex $from 0] / double($units)}] [expr {[lindex $from 1] / double($units)}] \
  [expr {$x / double($units)}] [expr {$y / double($units)}]]]
foreach inst [list $launch $stage] {
  lassign [$inst getLocation] other_x other_y
  lappend lines [format "  %.0f um from %s" \
    [expr {(abs($x - $other_x) + abs($y - $other_y)) / double($units)}] [$inst getName]]
}
foreach net [list $launch_net [[$stage findITerm D] getNet]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend lines [format "  net %s routed %.0f um" [$net getName] [expr {[$wire getLength] / double($units)}]]
  }
}
puts [join $lines "\n"]
write_db $::env(BAD_DB)
