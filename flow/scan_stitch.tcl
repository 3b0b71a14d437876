# ----------------------------------------------------------------------------
# scan_stitch.tcl           Scan chains stitched by placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage spares

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of every scan flop
# ----------------------------------------------------------------------------

set scan_masters [dict values $scan_twins]
foreach {domain first count} $chain_domains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {![info exists flops($domain)]} {
    error "[plain_name $inst] is clocked from $domain, which has no chain"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flops of a chain are taken in slices from west to east, up one slice
# and down the next, each slice about as wide as the mean flop spacing
proc snake_order {members} {
  set xs [lmap entry $members {lindex $entry 1}]
  set ys [lmap entry $members {lindex $entry 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set slice [expr {max(sqrt(double($width) * $height / [llength $members]), [dbu 10])}]
  set keyed {}
  foreach entry $members {
    lassign $entry inst x y
    set column [expr {int(($x - $x_min) / $slice)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $rank]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# A domain with several chains is cut into bands of equal count from south to
# north, and every chain runs west to east within its band
set chains {}
foreach {domain first count} $chain_domains {
  set members [lsort -integer -index 2 $flops($domain)]
  set total [llength $members]
  if {$total < $count} {
    error "domain $domain has $total scan flops for $count chains"
  }
  for {set band 0} {$band < $count} {incr band} {
    set from [expr {$band * $total / $count}]
    set to [expr {($band + 1) * $total / $count - 1}]
    dict set chains [expr {$first + $band}] [list $domain [snake_order [lrange $members $from $to]]]
  }
}

# The scan output must not come from a synchronizer's first stage, which
# would time a metastable flop to a port: such a flop moves back in the chain
proc is_first_stage {inst} {
  return [string match $::sync_first_stage [plain_name $inst]]
}

dict for {chain entry} $chains {
  lassign $entry domain order
  set last [expr {[llength $order] - 1}]
  set move $last
  while {$move >= 0 && [is_first_stage [lindex $order $move]]} {
    incr move -1
  }
  if {$move < 0} {
    error "chain $chain holds nothing but first stages"
  }
  if {$move != $last} {
    set inst [lindex $order $move]
    set order [linsert [lreplace $order $move $move] end $inst]
    dict set chains $chain [list $domain $order]
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst chain index} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] scan_chain${chain}_$index]
    $q connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan output keeps the buffer that synthesis put at the port; only its
# input moves from the tie-off to the last flop
proc drive_port {name net inst} {
  set port_net [port_net $name]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] ${name}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-7s %7s %10s  %-s" chain domain length "wire um" "last flop"]
dict for {chain entry} $chains {
  lassign $entry domain order
  set source [port_net "$scan_in_port\[$chain\]"]
  set wire 0
  set previous {}
  set index 0
  foreach inst $order {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $source
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set source [output_net $inst $chain $index]
    set previous $inst
    incr index
  }
  drive_port "$scan_out_port\[$chain\]" $source $previous
  puts $report [format "%-6d %-7s %7d %10.0f  %s" $chain $domain [llength $order] \
    [microns $wire] [plain_name $previous]]
}
close $report

# The tie-off has no loads left
set tie_net [$block findNet scan_tie_low]
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "[[$iterm getInst] getName] still has its scan input tied"
  }
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# Chain order, one flop a line, for the scan shift test
set listing [open $results_dir/scan_chains.txt w]
puts $listing "# Written by flow/scan_stitch.tcl: chain, position and flop, scan input first"
dict for {chain entry} $chains {
  set index 0
  foreach inst [lindex $entry 1] {
    puts $listing "$chain $index [plain_name $inst]"
    incr index
  }
}
close $listing

puts [read [open $reports_dir/scan_chains.rpt]]

save_stage scan_stitch
