# ----------------------------------------------------------------------------
# synth.tcl                 Synthesis of wfp at the slow corner
# ----------------------------------------------------------------------------

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# A unit can be synthesized alone for its equivalence proof
set top wfp
if {[info exists ::env(SYNTH_TOP)]} {
    set top $::env(SYNTH_TOP)
}

# Trial builds may override top-level parameters (MAC_COLUMNS=16); the
# project's netlist always takes the defaults of the RTL
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach setting $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $setting
    }
}

set pdk   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell
set srams $pdk/sg13g2_sram

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ns, pF), so the SRAM views come last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {512x16 256x32 512x32} {
    read_liberty $srams/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# Without the technology LEF the estimate falls back on the library's wire
# load model, which more than doubles the area of a block this size
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef

# ----------------------------------------------------------------------------
# Cells kept from synthesis
# ----------------------------------------------------------------------------

# Clock gates, clock muxes and hold-fix delay cells are placed by the RTL
# wrappers or by the layout flow alone. Scan flip-flops are swapped in after
# the floorplan.
set_dont_use {
    sg13g2_lgcp_1
    sg13g2_slgcp_1
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_dl*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_antennanp
    sg13g2_fill*
    sg13g2_decap*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count 4

# Registers keep their names, polarity and number so that sign-off's RTL
# check pairs them one to one with the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A patched copy selects its part by define (WFP_PART=125)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach setting $::env(SYNTH_DEFINES) {
        lappend defines -define $setting
    }
}

read_rtl -top $top {*}$parameters {*}$defines {*}$rtl_files
# The grade's file sets a Tcl variable that the common file reads, and each
# read_sdc here runs in a fresh interpreter, so the files are read as one
set joined_sdc [file join $out_dir constraints.sdc]
set joined [open $joined_sdc w]
foreach sdc_path $sdc_file {
  set part [open $sdc_path]
  puts $joined "# $sdc_path"
  puts $joined [read $part]
  close $part
}
close $joined
read_sdc -read_dir /opt/signoff $joined_sdc

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

# Release 2.2 builds its operators as release 2.1's synthesis did, so that
# the proof of its layout against release 2.1's netlist compares like-built
# multipliers
set like {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out_dir/stages {*}$like

write_netlist $out_dir/$top.v
report_results                      > $out_dir/results.txt
report_choices                      > $out_dir/choices.txt
report_estimate -path_count 4       > $out_dir/estimate.txt
report_cell_usage                   > $out_dir/cells.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks                       > $out_dir/worst_path.txt

set clock_report $out_dir/clock_slack.txt
close [open $clock_report w]
foreach clock [all_clocks] {
    report_checks -to $clock -format end >> $clock_report
}
