# ----------------------------------------------------------------------------
# placement_report.tcl      Capture and record registers against their pins
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# ============================================================================
# Read-data capture registers
# ============================================================================

# Distance of each wrapper's read-data registers from their macro's outline
foreach macro [$block getInsts] {
  if {![string match *.u_mem [plain $macro]]} {
    continue
  }
  set wrapper [string range [plain $macro] 0 end-6]
  set box [$macro getBBox]
  set farthest 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "${wrapper}.q\\\[*" [plain $inst]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    set farthest [expr {max($farthest, ($dx + $dy) / $units)}]
    incr count
  }
  puts [format "%-12s %3d capture registers, farthest %.1f um from the macro" $wrapper $count $farthest]
}

# ============================================================================
# Record FIFO
# ============================================================================

set top [[$block getDieArea] yMax]
set farthest 0.0
set register_x {}
foreach inst [$block getInsts] {
  if {[string match "u_record_out.*" [plain $inst]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, ($top - $y) / $units)}]
    lappend register_x [expr {$x / $units}]
  }
}
set pin_x {}
foreach port [$block getBTerms] {
  if {[string match rec_* [$port getName]]} {
    foreach pin [$port getBPins] {
      lappend pin_x [expr {[[$pin getBBox] xMin] / $units}]
    }
  }
}
puts [format "record FIFO  %3d registers, farthest %.1f um below the north edge, x %.0f to %.0f um;\
  record pins x %.0f to %.0f um" [llength $register_x] $farthest [tcl::mathfunc::min {*}$register_x] \
  [tcl::mathfunc::max {*}$register_x] [tcl::mathfunc::min {*}$pin_x] [tcl::mathfunc::max {*}$pin_x]]
