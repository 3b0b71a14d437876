# ----------------------------------------------------------------------------
# wfp_capture.sdc           Scan capture mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Every clock mux selects the test clock, and every reset synchronizer is
# bypassed so that the tester drives each domain's reset from its port. This
# is the only case analysis: scan_en is a timed input (see Ports), since the
# tester lowers it before the capture edge and raises it before the first
# unload edge, and both of its edges must reach every scan enable, every clock
# gate's test enable and every memory enable in time.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Clocks
# ============================================================================

# The test clock reaches the lane and ring domains through the core mux
# output, so one clock times every register. Every path between former clock
# domains is a path of this clock, timed for setup and hold like any other.
create_clock -name test_clk -period 40.0 [get_ports test_clk]

set_clock_uncertainty -setup 0.80 [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

# ============================================================================
# Derates and port environment
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Timing views of the block are written with VIEW_CONSTRAINTS=1 and no port
# drivers, because a driver in the view would be counted again at the chip
set view_constraints [expr {[info exists ::env(VIEW_CONSTRAINTS)] && $::env(VIEW_CONSTRAINTS)}]
if {!$view_constraints} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ============================================================================
# Ports
# ============================================================================

# Every input but the clocks and test_mode, scan_en and the reset ports
# included, and every output take the test ports' budget against the test
# clock's mean arrival at the registers
source /opt/signoff/sdc.tcl

set clock_ports  [get_ports {core_clk lane_clk* ring_clk test_clk}]
set held_inputs  [get_ports test_mode]
set timed_inputs [all_inputs]
foreach port [concat $clock_ports $held_inputs] {
    set timed_inputs [delete_from_list $timed_inputs $port]
}

set outside [at_mean_arrival test_clk]
set_input_delay  {*}$outside -max 10.0 $timed_inputs
set_input_delay  {*}$outside -min 0.0  $timed_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0  [all_outputs]

# ============================================================================
# Crossings
# ============================================================================

# None. A capture pulse clocks every register at once, so the shift mode's
# reason for its crossing exceptions (a scan flip-flop never samples D while
# scan_en is high) does not hold here.
