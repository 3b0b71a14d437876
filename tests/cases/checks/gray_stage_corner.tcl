# ----------------------------------------------------------------------------
# gray_stage_corner.tcl     Gray stage outside its fence, far corner
# ----------------------------------------------------------------------------

# Takes the first stage of lane 3, bit 4 out of the lane fence and places it
# at the south-east corner of the core, about 2.1 mm from its pointer
# register. A routed database is routed again where the move broke wires.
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
# Stage and its register
# ----------------------------------------------------------------------------

set stage ""
set launch ""
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match {g_lane?3?.u_lane_fifo.g_sync?4?.u_sync.stage1*} $name]} {
    lappend stage $inst
  } elseif {[string match {g_lane?3?.u_lane_fifo.write_gray?4?*} $name]} {
    lappend launch $inst
  }
}
if {[llength $stage] != 1 || [llength $launch] != 1} {
  error "found [llength $stage] stages and [llength $launch] pointer registers"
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
set group [$stage getGroup]
if {$group ne "NULL"} {
  $group removeInst $stage
}
set core [$block getCoreArea]
set from [$stage getLocation]
$stage setLocation [expr {[$core xMax] - [[$stage getMaster] getWidth]}] [$core yMin]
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

lassign [$stage getLocation] x y
lassign [$launch getLocation] launch_x launch_y
set units [$block getDbUnitsPerMicron]
puts [format "moved %s from %.2f %.2f to %.2f %.2f um, %.0f um from %s" [$stage getName] \
  [expr {[lindex $from 0] / double($units)}] [expr {[lindex $from 1] / double($units)}] \
  [expr {$x / double($units)}] [expr {$y / double($units)}] \
  [expr {(abs($x - $launch_x) + abs($y - $launch_y)) / double($units)}] [$launch getName]]
write_db $::env(BAD_DB)
