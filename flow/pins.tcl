# ----------------------------------------------------------------------------
# pins.tcl                  Ports placed from the port table
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage macros

set die [[ord::get_db_block] getDieArea]
set die_top   [microns [$die yMax]]
set die_right [microns [$die xMax]]
set core [core_box]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]

proc place_group {names layer center y} {
  set first [expr {$center - ([llength $names] - 1) * $::pin_pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $first $y] -force_to_die_boundary
    set first [expr {$first + $::pin_pitch}]
  }
}

proc place_spread {names layer x top bottom} {
  set step [expr {($top - $bottom) / ([llength $names] - 1)}]
  set y $top
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
}

# ----------------------------------------------------------------------------
# South: lanes
# ----------------------------------------------------------------------------

foreach group $lane_groups center $lane_group_x {
  place_group $group $pin_layer_ns [expr {$core_left + $center}] 0
}

# ----------------------------------------------------------------------------
# North: records
# ----------------------------------------------------------------------------

place_group $record_pins $pin_layer_ns [expr {$core_left + $record_x}] $die_top

# ----------------------------------------------------------------------------
# West and east
# ----------------------------------------------------------------------------

lassign $west_span from_bottom from_top
place_spread $west_pins $pin_layer_we 0 \
  [expr {$core_top + $from_top}] [expr {$core_bottom + $from_bottom}]

lassign $east_span bottom top
place_spread $east_pins $pin_layer_we $die_right \
  [expr {$core_bottom + $top}] [expr {$core_bottom + $bottom}]

# ----------------------------------------------------------------------------
# Every port has a place
# ----------------------------------------------------------------------------

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports missing from the pin table: $unplaced"
}

save_stage pins
