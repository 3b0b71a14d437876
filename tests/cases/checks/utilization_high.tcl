# ----------------------------------------------------------------------------
# utilization_high.tcl      Every small inverter swapped for a large one
# ----------------------------------------------------------------------------

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set large [[ord::get_db] findMaster sg13g2_inv_16]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2}} {
    $inst swapMaster $large
    incr swapped
  }
}
puts "inverters swapped: $swapped"
write_db $::env(BAD_DB)
