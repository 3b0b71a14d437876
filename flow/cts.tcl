# ----------------------------------------------------------------------------
# cts.tcl                   Clock trees and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] back_common.tcl]

load_corners placed

set block [ord::get_db_block]
set core [core_box]
set core_left  [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_width [expr {$core_right - $core_left}]
set middle_x   [expr {($core_left + $core_right) / 2.0}]
set middle_y   [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]

set fence_region [$block findRegion $fence_name]
set fence_group  [$block findGroup $fence_name]
proc in_fence {inst} {
  lassign [$inst getLocation] x y
  foreach box [$::fence_region getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Port buffers
# ============================================================================

# Sign-off wants a buffer between every switching port and its logic, and
# placement repair leaves some ports without one. Those get a buffer beside
# their pin here, and the repairs below keep every port buffer.
set port_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ||
      [lsearch -exact $unbuffered_ports [$bterm getName]] >= 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name port_buffer_[string map {[ _ ] ""} [$bterm getName]]
  set inst [odb::dbInst_create $block $port_master $name]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[in_fence $inst]} {
    $fence_group addInst $inst
  }
  set inner [odb::dbNet_create $block ${name}_net]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    # The port keeps its net, whose name the netlist gives the port, and the
    # logic moves behind the buffer
    foreach iterm [$net getITerms] {
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm X] connect $net
  }
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# ============================================================================
# Core clock trunk
# ============================================================================

# ----------------------------------------------------------------------------
# Loads of the core clock mux
# ----------------------------------------------------------------------------

set core_mux [root_instance core]
set root_net [[$core_mux findITerm X] getNet]

# The other muxes' test inputs leave the root here and join the trunk
# further down
set sinks {}
set test_inputs {}
foreach iterm [net_loads $root_net] {
  set name [plain_name [$iterm getInst]]
  if {[dict exists $domain_roots $name]} {
    lappend test_inputs $iterm
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set trunk_insts {}
set trunk_nets  [list $root_net]
set buffer_master [[ord::get_db] findMaster $trunk_cell]

proc trunk_buffer {name x y input {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2.0}]] \
    [dbu [expr {$y - [microns [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm X] connect $output
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $output
  return $output
}

# From the pin at mid-height to the middle of the block, in even runs
lassign [$core_mux getLocation] mux_x mux_y
set start_x [expr {[microns $mux_x] + 15.0}]
set net [trunk_buffer ${trunk_prefix}_west_0 $start_x $middle_y $root_net]
set runs [expr {int(ceil(($middle_x - $start_x) / $trunk_segment))}]
for {set run 1} {$run < $runs} {incr run} {
  set x [expr {$start_x + $run * ($middle_x - $start_x) / $runs}]
  set net [trunk_buffer ${trunk_prefix}_west_$run $x $middle_y $net]
}
set net [trunk_buffer ${trunk_prefix}_middle $middle_x $middle_y $net]

# Balanced binary split: each node feeds two children at the centres of the
# halves of its span, and the last level holds one tap for each eighth
set nodes [list [list $middle_x $net]]
set levels [expr {int(round(log($tap_count) / log(2)))}]
for {set level 1} {$level <= $levels} {incr level} {
  set offset [expr {$core_width / pow(2, $level + 1)}]
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x parent
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      if {$level == $levels} {
        set name ${trunk_prefix}_tap_$index
      } else {
        set name ${trunk_prefix}_${level}_$index
      }
      lappend children [list $child_x [trunk_buffer $name $child_x $middle_y $parent] $parent]
      incr index
    }
  }
  set nodes $children
}
set taps $nodes

# ----------------------------------------------------------------------------
# Sinks to the tap of their eighth
# ----------------------------------------------------------------------------

set slice_width [expr {$core_width / $tap_count}]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set slice [expr {int(([microns $x] - $core_left) / $slice_width)}]
  set slice [expr {min(max($slice, 0), $tap_count - 1)}]
  $iterm connect [lindex $taps $slice 1]
}

# ----------------------------------------------------------------------------
# Test inputs of the lane and ring muxes
# ----------------------------------------------------------------------------

# In shift every domain runs on the test clock through the core mux. Each
# other mux takes it from a buffer beside it, fed from the trunk net that
# brings its registers nearest the mean of the core registers.
set test_master [[ord::get_db] findMaster $test_tap_cell]
set delay_master [[ord::get_db] findMaster $balance_cell]
foreach iterm $test_inputs {
  set mux [$iterm getInst]
  set domain [dict get $domain_roots [plain_name $mux]]
  set source ""
  dict for {pattern net_name} $test_clock_sources {
    if {[string match $pattern $domain]} {
      set source [$block findNet $net_name]
    }
  }
  if {$source eq "" || $source eq "NULL"} {
    error "no trunk net is named for the test input of $domain"
  }
  lassign [$mux getLocation] x y
  set delays [lindex [dict values [dict filter $test_clock_delays script {pattern count} \
    {string match $pattern $domain}]] 0]
  if {$delays eq ""} {
    set delays 0
  }
  for {set step 0} {$step < $delays} {incr step} {
    set source [trunk_buffer ${trunk_prefix}_test_${domain}_delay_$step [microns $x] \
      [expr {[microns $y] + ($step + 2) * $row_height}] $source $delay_master]
  }
  set name ${trunk_prefix}_test_$domain
  set net [trunk_buffer $name [microns $x] [expr {[microns $y] + $row_height}] $source $test_master]
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Wires, fence and legal places
# ----------------------------------------------------------------------------

connect_supplies

create_ndr -name $trunk_rule \
  -width [list [join $trunk_rule_layers :] *2] \
  -spacing [list [join $trunk_rule_layers :] *2]
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
set hook_nets [lmap net $trunk_nets {$net getName}]
source_hook trunk_layers

# Trunk buffers that fall in the lane fence join its group, which keeps
# every other cell out
foreach inst $trunk_insts {
  if {[in_fence $inst]} {
    $fence_group addInst $inst
  }
}

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}
set tap_nets [lmap tap $taps {lindex $tap 1}]
foreach inst $trunk_insts {
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  if {$net ni $tap_nets} {
    $net setDoNotTouch 1
  }
}

# ============================================================================
# Trees below the taps
# ============================================================================

set lane_roots {}
foreach lane {0 1 2 3} {
  lappend lane_roots [[[root_instance lane$lane] findITerm X] getNet]
}

# The tree is built from the clock ports through the trunk, so that the
# branches behind clock gates and muxes are balanced with the rest. The
# trunk above the taps is dont_touch, so it stays as placed.
clock_tree_synthesis \
  -buf_list $clock_cells \
  -sink_clustering_size $clock_fanout \
  -max_skew $clock_max_skew \
  -max_slew $clock_max_slew \
  -apply_ndr none

# Each lane tree stays inside the fence with the registers that it clocks
foreach net $lane_roots {
  foreach inst [clock_buffers_below $net] {
    if {[$inst getGroup] eq "NULL"} {
      $fence_group addInst $inst
    }
  }
}

connect_supplies
detailed_placement

# The port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ============================================================================
# Slices balanced at their taps
# ============================================================================

# Tap buffer above a clock net of the core tree
proc tap_of {net} {
  global tap_cache
  set name [$net getName]
  if {![info exists tap_cache($name)]} {
    set tap_cache($name) ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[string match ${::trunk_prefix}_tap_* [$inst getName]]} {
        set tap_cache($name) [$inst getName]
      } else {
        foreach input {A CLK} {
          set iterm [$inst findITerm $input]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set tap_cache($name) [tap_of [$iterm getNet]]
            break
          }
        }
      }
    }
  }
  return $tap_cache($name)
}

proc slice_latencies {} {
  foreach inst [$::block getInsts] {
    set instances([plain_name $inst]) $inst
  }
  set found [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
    set inst $instances([get_full_name [$pin instance]])
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set tap [tap_of [$clock_pin getNet]]
      if {$tap ne ""} {
        dict lappend found $tap $time
      }
    }
  }
  return [dict map {tap times} $found {
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
  }]
}

# The slices hold from about 100 to 1,150 registers, so their trees differ
# in depth. A chain of buffers ahead of an early tap brings its slice to
# the mean latency of the latest one.
set balance_master [[ord::get_db] findMaster $balance_cell]
for {set round 0} {$round < $balance_rounds} {incr round} {
  array unset tap_cache
  set means [slice_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {tap_name mean} $means {
    set count [expr {int(floor(($latest - $mean) / $balance_step + 0.3))}]
    puts [format "balance round %d  %-20s %7.3f ns  %d buffers" $round $tap_name $mean $count]
    if {$count == 0} {
      continue
    }
    set tap [$block findInst $tap_name]
    set input [$tap findITerm A]
    set net [$input getNet]
    $tap setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    lassign [$tap getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set name ${tap_name}_delay_${round}_$step
      set net [trunk_buffer $name [microns $x] [expr {[microns $y] - ($step + 1) * $row_height}] \
        $net $balance_master]
      set inst [lindex $trunk_insts end]
      if {[in_fence $inst]} {
        $fence_group addInst $inst
      }
      incr added
    }
    $input connect $net
    $tap setDoNotTouch 1
  }
  if {$added == 0} {
    break
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
# ============================================================================
# Core clock branches
# ============================================================================

# A branch is the clock gate above a register, or the leaf buffer of a
# register that no gate is above. Gated branches end later than free ones by
# the gate and the tree below it, so each branch that ends more than
# core_branch_window before the latest one gets whole buffers ahead of it,
# up to that window. Every such buffer is always on and costs power, so the
# window is no tighter than the skew needs.
proc branch_of {iterm root_net} {
  set net [$iterm getNet]
  set leaf ""
  while {$net ne "NULL" && $net ne $root_net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      return [$inst findITerm $::clock_gate_clock_pin]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {$leaf eq ""} {
      set leaf $input
    }
    set net [$input getNet]
  }
  return $leaf
}

set core_branch_buffers 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  foreach inst [$block getInsts] {
    set instances([plain_name $inst]) $inst
  }
  set branches [dict create]
  dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
    set clock_pin [$instances([get_full_name [$pin instance]]) findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set branch [branch_of $clock_pin $root_net]
    if {$branch eq "" || [string match ${trunk_prefix}* [[$branch getInst] getName]]} {
      continue
    }
    if {![dict exists $branches $branch] || [dict get $branches $branch] < $time} {
      dict set branches $branch $time
    }
  }
  set latest [tcl::mathfunc::max {*}[dict values $branches]]
  set added 0
  dict for {branch time} $branches {
    set deficit [expr {$latest - $core_branch_window - $time}]
    if {$deficit <= 0} {
      continue
    }
    set count [expr {min(int(floor($deficit / $balance_step)) + 1, int(floor(($latest - $time) / $balance_step)))}]
    if {$count <= 0} {
      continue
    }
    set inst [$branch getInst]
    set net [$branch getNet]
    $branch disconnect
    lassign [$inst getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set name clock_core_[string map {. _ [ _ ] _ \\ _} [plain_name $inst]]_${round}_$step
      set net [trunk_buffer $name [microns $x] [microns $y] $net $balance_master]
      incr added
    }
    $branch connect $net
  }
  puts [format "core branches round %d  %d branches, latest %.3f ns, %d buffers" \
    $round [dict size $branches] $latest $added]
  incr core_branch_buffers $added
  if {$added == 0} {
    break
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
puts "core branch buffers: $core_branch_buffers"

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder clocks the macros earlier than any register, by up to
# 0.1 ns, and that lead counts as skew. A read needs its macro's clock no later
# than its capture registers', which are at least as late as the earliest
# register, so each macro pin is delayed by whole buffers up to that register.
array unset tap_cache
set register_times {}
set macro_times [dict create]
foreach inst [$block getInsts] {
  set instances([plain_name $inst]) $inst
}
dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
  set inst $instances([get_full_name [$pin instance]])
  if {[[$inst getMaster] getName] in $sram_masters} {
    dict set macro_times $inst $time
  } else {
    lappend register_times $time
  }
}
set earliest_register [tcl::mathfunc::min {*}$register_times]
set macro_delays 0
dict for {inst time} $macro_times {
  set count [expr {int(floor(($earliest_register - $time) / $macro_step + 0.5))}]
  puts [format "macro clock %-24s %7.3f ns, earliest register %7.3f ns, %d buffers" \
    [$inst getName] $time $earliest_register $count]
  if {$count <= 0} {
    continue
  }
  set clock_pin [$inst findITerm $macro_clock_pin]
  set net [$clock_pin getNet]
  $net setDoNotTouch 0
  $clock_pin disconnect
  lassign [$clock_pin getAvgXY] found x y
  for {set step 0} {$step < $count} {incr step} {
    set name clock_macro_[plain_name $inst]_$step
    set name [string map {. _} $name]
    set net [trunk_buffer $name [microns $x] [expr {[microns $y] - ($step + 1) * $row_height}] \
      $net $balance_master]
    incr macro_delays
  }
  $clock_pin connect $net
}
puts "macro clock delay buffers: $macro_delays"
if {$macro_delays} {
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}

# ============================================================================
# Lane clock branches
# ============================================================================

# The tree builder balances the branches behind the lane FIFOs' clock gates
# coarsely, so one lane's gate branches could end 0.55 ns apart, over the lane
# clock's skew limit of 0.5 ns. A branch is the clock gate above a register,
# or the leaf buffer of a register that no gate is above. Each branch that
# ends before the latest one gets whole buffers ahead of it.
set branch_buffers 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  foreach inst [$block getInsts] {
    set instances([plain_name $inst]) $inst
  }
  set added 0
  foreach lane {0 1 2 3} {
    set root_net [[[root_instance lane$lane] findITerm X] getNet]
    set branches [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks lane_clk$lane] slow] {
      set clock_pin [$instances([get_full_name [$pin instance]]) findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      set branch [branch_of $clock_pin $root_net]
      if {$branch eq ""} {
        continue
      }
      if {![dict exists $branches $branch] || [dict get $branches $branch] < $time} {
        dict set branches $branch $time
      }
    }
    set latest [tcl::mathfunc::max {*}[dict values $branches]]
    set lane_added 0
    dict for {branch time} $branches {
      set count [expr {int(floor(($latest - $time) / $balance_step + 0.25))}]
      if {$count <= 0} {
        continue
      }
      set inst [$branch getInst]
      set net [$branch getNet]
      $branch disconnect
      lassign [$inst getLocation] x y
      for {set step 0} {$step < $count} {incr step} {
        set name clock_lane${lane}_[string map {. _ [ _ ] _ \\ _} [plain_name $inst]]_${round}_$step
        set net [trunk_buffer $name [microns $x] [microns $y] $net $balance_master]
        set buffer [lindex $trunk_insts end]
        if {[in_fence $buffer]} {
          $fence_group addInst $buffer
        }
        incr lane_added
      }
      $branch connect $net
    }
    puts [format "lane branches round %d  lane_clk%d  %d branches, latest %.3f ns, %d buffers" \
      $round $lane [dict size $branches] $latest $lane_added]
    incr added $lane_added
  }
  incr branch_buffers $added
  if {$added == 0} {
    break
  }
  connect_supplies
  detailed_placement
  estimate_parasitics -placement
}
puts "lane branch buffers: $branch_buffers"

foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}

# ============================================================================
# Repair after the tree
# ============================================================================

report_clock_figures $reports_dir/cts_clocks_before_repair.rpt

set_opt_config -keep_port_buffers 1
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin_cts
repair_hold $hold_margin
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_clock_figures $reports_dir/cts_clocks.rpt
report_slack_by_clock $reports_dir/cts_slack.rpt
report_clock_skew -setup > $reports_dir/cts_skew.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $reports_dir/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $reports_dir/cts_paths.rpt
report_checks -path_delay max -scenes slow -fields {slew cap fanout} > $reports_dir/cts_worst.rpt
report_tns
report_wns
report_design_area

save_stage cts
