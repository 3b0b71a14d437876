# ----------------------------------------------------------------------------
# abstract_access.tcl       Routes the test floorplan around the abstract
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] back_settings.tcl]

set_thread_count $thread_count

set work_dir $::env(ACCESS_WORK)
set step     $::env(ACCESS_STEP)

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ============================================================================
# Shapes
# ============================================================================

# One line a shape: kind, net, layer and rectangle in database units. Kinds
# are wire, via (each box of a via), swire (special wiring), port, pin (cell
# and block pins), obstruction and fill. Each via of the special wiring also
# gets an array line with its place and layers. Only shapes on the given
# layers that meet the region are written.
proc meets {rect region} {
  foreach box $region {
    lassign $box x1 y1 x2 y2
    if {[$rect xMin] < $x2 && [$rect xMax] > $x1 && [$rect yMin] < $y2 && [$rect yMax] > $y1} {
      return 1
    }
  }
  return 0
}

proc write_shape {handle kind net layer rect} {
  if {[dict exists $::dump_layers $layer] && [meets $rect $::dump_region]} {
    puts $handle "$kind $net $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
  }
}

proc write_via {handle kind net via x y} {
  set layers {}
  set seen 0
  foreach box [$via getBoxes] {
    set rect [$box getBox]
    $rect moveDelta $x $y
    lappend layers [[$box getTechLayer] getName]
    set seen [expr {$seen || [meets $rect $::dump_region]}]
    write_shape $handle $kind $net [[$box getTechLayer] getName] $rect
  }
  if {$kind eq "swire" && $seen} {
    puts $handle "array $net [$via getName] $x $y [lsort -unique $layers]"
  }
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc dump_shapes {path layers region} {
  set ::dump_layers [dict create {*}[concat {*}[lmap layer $layers {list $layer 1}]]]
  set ::dump_region $region
  set block [ord::get_db_block]
  set handle [open $path w]
  puts $handle "# shapes of [$block getName] on $layers"

  foreach net [$block getNets] {
    set name [plain [$net getName]]
    set wire [$net getWire]
    if {$wire ne "NULL" && [meets [$wire getBBox] $region]} {
      set shapes [odb::dbWireShapeItr]
      $shapes begin $wire
      set shape [odb::dbShape]
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          write_via $handle via $name $via $x $y
        } else {
          write_shape $handle wire $name [[$shape getTechLayer] getName] [$shape getBox]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          write_via $handle swire $name $via $x $y
        } else {
          write_shape $handle swire $name [[$sbox getTechLayer] getName] [$sbox getBox]
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    set name [plain [[$bterm getNet] getName]]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        write_shape $handle port $name [[$box getTechLayer] getName] [$box getBox]
      }
    }
  }

  # Cell and block pins and obstructions, moved to each instance's place
  foreach inst [$block getInsts] {
    if {![meets [$inst getBBox] $region]} {
      continue
    }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "unconnected:[plain [$inst getName]]" : [plain [$net getName]]}]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL"} {
            continue
          }
          set rect [$box getBox]
          $transform apply $rect
          write_shape $handle pin $name [[$box getTechLayer] getName] $rect
        }
      }
    }
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      write_shape $handle obstruction "obstruction:[plain [$inst getName]]" [[$box getTechLayer] getName] $rect
    }
  }

  foreach blockage [$block getObstructions] {
    set box [$blockage getBBox]
    if {[$box getTechLayer] ne "NULL"} {
      write_shape $handle obstruction obstruction [[$box getTechLayer] getName] [$box getBox]
    }
  }
  foreach fill [$block getFills] {
    write_shape $handle fill fill [[$fill getTechLayer] getName] [$fill getRect]
  }
  puts $handle "end of shapes"
  close $handle
}

# ============================================================================
# Shapes of the final DEF near the die edge
# ============================================================================

if {$step eq "final"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(ACCESS_DEF)
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [dbu $::env(ACCESS_BAND)]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x1 y1 x2 y2
  set region [list \
    [list $x1 $y1 [expr {$x1 + $band}] $y2] [list [expr {$x2 - $band}] $y1 $x2 $y2] \
    [list $x1 $y1 $x2 [expr {$y1 + $band}]] [list $x1 [expr {$y2 - $band}] $x2 $y2]]
  dump_shapes $work_dir/final_shapes.txt $::env(ACCESS_LAYERS) $region
  puts "PASS shapes of [file tail $::env(ACCESS_DEF)] within [microns $band] um of the die edge"
  exit 0
}

# ============================================================================
# Test floorplan
# ============================================================================

read_lef $tech_lef
read_lef $::env(ACCESS_LEF)
read_def $work_dir/floorplan.def
set block [ord::get_db_block]
set die [$block getDieArea]
$block setCoreArea $die

foreach {layer x_pitch y_pitch x_offset y_offset} $track_layers {
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $x_offset -y_offset $y_offset
}

# ============================================================================
# Chip straps
# ============================================================================

# The strap definition is sign-off's own, in block coordinates, so each
# first strap is moved by the block's place on the test die
source $::env(ACCESS_STRAPS)
set origin_y [microns [lindex [[$block findInst wfp] getOrigin] 1]]
set die_low  [microns [$die yMin]]
proc first_strap {offset} {
  set y [expr {$offset + $::origin_y}]
  while {$y - $::chip_strap_width / 2.0 > $::die_low} {
    set y [expr {$y - $::chip_strap_pitch}]
  }
  return [expr {$y + $::chip_strap_pitch}]
}
set first_power  [first_strap $chip_first_power]
set first_ground [first_strap $chip_first_ground]
set starts_with  [expr {$first_power < $first_ground ? "POWER" : "GROUND"}]
set first        [expr {min($first_power, $first_ground)}]
set spacing      [expr {abs($first_ground - $first_power) - $chip_strap_width}]

add_global_connection -net VDD -inst_pattern {^wfp$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^wfp$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

define_pdn_grid -name chip_grid -starts_with $starts_with
add_pdn_stripe -grid chip_grid -layer $chip_strap_layer -width $chip_strap_width \
  -pitch $chip_strap_pitch -spacing $spacing -offset [expr {$first - $die_low}] \
  -starts_with $starts_with
define_pdn_grid -name block_grid -macro -instances wfp -grid_over_boundary
add_pdn_connect -grid block_grid -layers [list $block_strap_layer $chip_strap_layer]
pdngen

# ============================================================================
# Routes
# ============================================================================

set_routing_layers -signal $signal_layers
global_route -congestion_report_file $work_dir/route_congestion.rpt -verbose
file delete $work_dir/route_drc.rpt

# Should the router stop with an error, its message goes to the verdict and
# the nets stay open
if {[catch {detailed_route -output_drc $work_dir/route_drc.rpt -verbose 1} message]} {
  puts "router stopped: $message"
  set handle [open $work_dir/router_error.txt w]
  puts $handle $message
  close $handle
}

# ============================================================================
# Shapes of the test
# ============================================================================

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend layers [$layer getName]
  }
}
dump_shapes $work_dir/shapes.txt $layers [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
write_def $work_dir/routed.def
puts "PASS routes of the test floorplan written to $work_dir"
