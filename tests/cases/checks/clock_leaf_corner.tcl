# ----------------------------------------------------------------------------
# clock_leaf_corner.tcl     Clock leaf outside its fence, far corner
# ----------------------------------------------------------------------------

# Takes the leaf buffer that clocks lane 0's write pointer out of the lane
# fence and places it at the south-east corner of the core, so that its
# registers clock late against the rest of lane_clk0. A routed database is
# routed again where the move broke wires.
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
# Leaf buffer of the write pointer
# ----------------------------------------------------------------------------

set register ""
foreach inst [$block getInsts] {
  if {[string match {g_lane?0?.u_lane_fifo.write_gray?0?*} [string map {\\ ""} [$inst getName]]]} {
    lappend register $inst
  }
}
if {[llength $register] != 1} {
  error "found [llength $register] pointer registers"
}
set leaf_net [[$register findITerm CLK] getNet]
set leaf [[$leaf_net getFirstOutput] getInst]
if {![string match *buf* [[$leaf getMaster] getName]]} {
  error "[$register getName] is clocked by [$leaf getName], no buffer"
}
foreach iterm [$leaf_net getITerms] {
  if {$iterm ne [$leaf_net getFirstOutput] && [[$iterm getMTerm] getName] ne "CLK"} {
    error "[$leaf getName] drives more than register clocks"
  }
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
set group [$leaf getGroup]
if {$group ne "NULL"} {
  $group removeInst $leaf
}
set core [$block getCoreArea]
set from [$leaf getLocation]
$leaf setLocation [expr {[$core xMax] - [[$leaf getMaster] getWidth]}] [$core yMin]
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

lassign [$leaf getLocation] x y
lassign [$register getLocation] register_x register_y
set units [$block getDbUnitsPerMicron]
puts [format "moved %s from %.2f %.2f to %.2f %.2f um, %.0f um from %s, which it clocks with %d more" \
  [$leaf getName] [expr {[lindex $from 0] / double($units)}] [expr {[lindex $from 1] / double($units)}] \
  [expr {$x / double($units)}] [expr {$y / double($units)}] \
  [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($units)}] [$register getName] \
  [expr {[llength [$leaf_net getITerms]] - 2}]]
write_db $::env(BAD_DB)
