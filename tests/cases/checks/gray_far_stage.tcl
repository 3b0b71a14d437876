# ----------------------------------------------------------------------------
# gray_far_stage.tcl        Bad database for the Gray bus check
# ----------------------------------------------------------------------------

# Moves the first stage of lane 1, bit 2 to the far west end of the core, so
# that this bit alone gets a long wire and the bus spread exceeds 1 ns
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {[string match {g_lane?1?.u_lane_fifo.g_sync?2?.u_sync.stage1*} [string map {\\ ""} [$inst getName]]]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMin] + 2000}] [lindex [$inst getLocation] 1]
    incr moved
  }
}
if {$moved != 1} {
  error "moved $moved cells"
}
write_db $::env(BAD_DB)
