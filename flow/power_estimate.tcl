# ----------------------------------------------------------------------------
# power_estimate.tcl        Workload power of a layout stage, typical corner
# ----------------------------------------------------------------------------

# Sign-off's power check needs a routed layout and a gate-level run. Between
# stages the clock network is what changes, so this estimate gives every
# clock pin its clock's rate, scaled below each clock gate by the enable duty
# that the RTL workload run measured, and data pins one activity figure.

source [file join [file dirname [file normalize [info script]]] common.tcl]

foreach name {CHECK_DB GATE_DUTY POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_liberty $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source $platform_rc

set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 8.0}]
set data_activity [expr {[info exists ::env(DATA_ACTIVITY)] ? $::env(DATA_ACTIVITY) : 0.1}]

# No clock is created: the power engine would give every pin of a clock
# network its clock's full rate and ignore the gates' duty. The clock pins
# are annotated one by one below instead.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Enable duty of each gate
# ----------------------------------------------------------------------------

# Lines "GATE <bench path>.u_duty <open edges> <edges>" from the RTL run. A
# gate's cell is <path>.u_cell, and a clone keeps its original's name with a
# suffix.
set duty [dict create]
set channel [open $::env(GATE_DUTY)]
while {[gets $channel line] >= 0} {
  if {![regexp {^GATE \S*?\.dut\.(\S+)\.u_duty (\d+) (\d+)$} $line -> path opened edges]} {
    continue
  }
  if {$edges > 0} {
    dict set duty $path.u_cell [expr {double($opened) / $edges}]
  }
}
close $channel
if {[dict size $duty] == 0} {
  error "no gate duty in $::env(GATE_DUTY)"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Data pins all toggle at one rate, a fraction of the core clock's edges (per ns, the libraries' time unit); a
# global setting would override the clock pins' own
set data_density [expr {$data_activity / $core_period}]
set_power_activity -pins [get_pins -hierarchical *] -density $data_density -duty 0.5

# Every pin of a clock network from the domain's root mux down, through
# buffers, inverters and gates; below a gate the rate is scaled by its duty
proc set_pin_density {inst iterm density} {
  set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
  if {$pin ne ""} {
    set_power_activity -pins $pin -density $density -duty 0.5
  }
}

proc mark_below {net density} {
  global duty unmatched gates
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set_pin_density $inst $iterm $density
    set output ""
    set scale 1.0
    if {[regexp {^sg13g2_(buf|inv|dly)} $master]} {
      set output [lindex [lmap term [$inst getITerms] {
        expr {[$term isOutputSignal] ? $term : [continue]}
      }] 0]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
      set key [string map {\\ {}} [$inst getName]]
      regsub {_clone_\d+$} $key {} key
      if {[dict exists $duty $key]} {
        set scale [dict get $duty $key]
      } else {
        incr unmatched
      }
      incr gates
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set_pin_density $inst $output [expr {$density * $scale}]
      mark_below [$output getNet] [expr {$density * $scale}]
    }
  }
}

set periods [dict create core $core_period lane0 10.0 lane1 10.0 lane2 10.0 lane3 10.0 ring 40.0]
set unmatched 0
set gates 0
dict for {root domain} $domain_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "no clock mux $root"
  }
  set output [$inst findITerm X]
  set density [expr {2.0 / [dict get $periods $domain]}]
  set_pin_density $inst $output $density
  mark_below [$output getNet] $density
}
puts "clock gates annotated: $gates, $unmatched without a measured duty (taken as always open)"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(POWER_OUT) w]
puts $report "database $::env(CHECK_DB)"
puts $report "core period $core_period ns, data activity $data_activity, gates $gates, unmatched $unmatched"
close $report
report_power >> $::env(POWER_OUT)

# One row per cell, for the table by unit and class
if {[info exists ::env(POWER_TABLE)]} {
  set table [open $::env(POWER_TABLE) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach cell [get_cells *] {
    set row [sta::instance_power $cell [sta::cmd_scene]]
    puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] {*}$row] \t]
  }
  close $table
}
set power [sta::design_power [sta::cmd_scene]]
puts [format "ESTIMATE total %.3f mW" [expr {[lindex $power 3] * 1e3}]]
