# ----------------------------------------------------------------------------
# scan_swap.tcl             Flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Without constraints: the swap replaces the flops that they name
load_stage fence 0

set db [ord::get_db]
set block [ord::get_db_block]

set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

# Scan inputs are tied low until the chains are stitched after placement
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie]
[$tie findITerm L_LO] connect $tie_net

# The database cannot change a master for one with more pins, so each flop is
# made anew under its own name, with its connections and its fence group
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $old_master]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $old_master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable_net
  [$twin findITerm SCD] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}

set report [open $reports_dir/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flip-flops swapped" $swapped]
puts $report [format "%-24s %8d" "scan enable loads" [$enable_net getITermCount]]
close $report
puts [read [open $reports_dir/scan_swap.rpt]]

save_stage scan_swap
