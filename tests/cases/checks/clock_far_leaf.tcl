# ----------------------------------------------------------------------------
# clock_far_leaf.tcl        Bad database for the clock tree check
# ----------------------------------------------------------------------------

# Moves one leaf buffer of lane 0's tree to the far west end of the core,
# so that its registers arrive late and the lane's skew exceeds 0.5 ns
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set moved ""
foreach inst [$block getInsts] {
  if {$moved ne "" || ![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[string match {g_lane?0?.u_lane_fifo.*} [string map {\\ ""} [[$load getInst] getName]]]} {
      set core [$block getCoreArea]
      $inst setLocation [expr {[$core xMin] + 2000}] [lindex [$inst getLocation] 1]
      set moved [$inst getName]
      break
    }
  }
}
if {$moved eq ""} {
  error "no leaf buffer of lane 0 found"
}
puts "moved $moved"
write_db $::env(BAD_DB)
