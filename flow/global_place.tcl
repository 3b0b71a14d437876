# ----------------------------------------------------------------------------
# global_place.tcl          First global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage grid

set block [ord::get_db_block]
set core [core_box]

# ----------------------------------------------------------------------------
# Read registers at the SRAM pins
# ----------------------------------------------------------------------------

# An SRAM's read data has about 1 ns left after its clock-to-output, so each
# read register is put in the first rows past the halo, in the order of its
# pin, and held there while the rest of the logic is placed around it
proc overlaps_fence {x0 y0 x1 y1} {
  foreach box [[[ord::get_db_block] findRegion $::fence_name] getBoundaries] {
    if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
      return [$box xMax]
    }
  }
  return 0
}

set row [dbu $row_height]
set site [dbu $site_width]
set halo [dbu $macro_halo]
set held {}
foreach macro [$block getInsts] {
  if {![is_macro $macro]} {
    continue
  }
  set box [$macro getBBox]
  set registers {}
  set pin_y 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] >= 0} {
        lappend registers [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }

  # Rows step away from the macro on the side that its pins face
  if {$pin_y > ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$core yMin] + ($row - 1 + [$box yMax] + $halo - [$core yMin]) / $row * $row}]
    set step $row
  } else {
    set y [expr {[$core yMin] + ([$box yMin] - $halo - [$core yMin]) / $row * $row - $row}]
    set step [expr {-$row}]
  }
  set x [$box xMin]
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst pin_x
    set width [[$inst getMaster] getWidth]
    set x [expr {max($x, $pin_x - $width / 2)}]
    set x [expr {[$core xMin] + ($x - [$core xMin] + $site - 1) / $site * $site}]
    while {[set fence_edge [overlaps_fence $x $y [expr {$x + $width}] [expr {$y + $row}]]] > 0} {
      set x $fence_edge
    }
    if {$x + $width > [$box xMax]} {
      set y [expr {$y + $step}]
      set x [$box xMin]
      while {[set fence_edge [overlaps_fence $x $y [expr {$x + $width}] [expr {$y + $row}]]] > 0} {
        set x $fence_edge
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    set x [expr {$x + $width}]
  }
}
puts "[llength $held] read registers held at their SRAM pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Wire length only: timing-driven placement would add repair buffers, and the
# utilization of the plan is measured on this placement without them
global_placement -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

save_stage global_place
