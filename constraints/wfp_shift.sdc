# ----------------------------------------------------------------------------
# wfp_shift.sdc             Scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Every clock mux selects the test clock, and every reset synchronizer is
# bypassed so that the tester drives each domain's reset from its port
set_case_analysis 1 [get_ports test_mode]

# Scan enable is high for the whole shift, so only the chains are timed here
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Clocks
# ============================================================================

# The test clock reaches the lane and ring domains through the core mux
# output, so one clock times every register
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

source /opt/signoff/sdc.tcl

set functional_clocks [get_ports {core_clk lane_clk* ring_clk test_clk}]
set held_inputs       [get_ports {test_mode scan_en}]
set timed_inputs      [all_inputs]
foreach port [concat $functional_clocks $held_inputs] {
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

# The functional crossings keep their bounds here, named by pins, so that no
# path between former domains is padded for hold on the test clock. Each ends
# on functional data pins (D) alone, so that every shift path keeps its hold
# check. In this mode every register shares the test clock, so these are false
# paths inside one clock. They are safe because scan_en is held at 1: each
# scan flip-flop then loads its scan input (SCD) and never samples D, which
# the scan shift check shows through every chain.

# Clock pins of the flip-flops whose names match. Clock gates are left out,
# because an exception that starts at a gate's clock pin stops the clock there.
proc flop_clock_pins {pattern} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set gray_pins [get_pins g_lane*u_lane_fifo.g_sync*stage1*/D]

# Gray write pointers, lane to core
set_max_delay 6.0 -ignore_clock_latency -to $gray_pins
set_false_path -hold -to $gray_pins

set word_pins   [flop_clock_pins g_lane*u_lane_fifo.g_word*word_data*]
set reader_pins [get_pins {u_lane_deskew.*/D g_lane*u_lane_fifo.*/D}]

# FIFO words, lane to core, are read only after the synchronized pointer shows
# them written, so they are stable for at least two core cycles
set_max_delay 6.0 -ignore_clock_latency -from $word_pins -to $reader_pins
set_false_path -hold -from $word_pins -to $reader_pins

set toggle_pins [get_pins {u_req_sync.stage1*/D u_ack_sync.stage1*/D}]

# Ring request and acknowledge toggles into their synchronizers
set_max_delay 6.0 -ignore_clock_latency -to $toggle_pins
set_false_path -hold -to $toggle_pins

set ring_clock_pins [flop_clock_pins u_ring_station.*]
set bank_clock_pins [flop_clock_pins u_reg_bank.*]
set ring_data_pins  [get_pins u_ring_station.*/D]
set bank_data_pins  [get_pins u_reg_bank.*/D]

# Request and read data are held while their toggle crosses, so they are
# stable when the other side samples them
set_max_delay 6.0 -ignore_clock_latency -from $ring_clock_pins -to $bank_data_pins
set_false_path -hold -from $ring_clock_pins -to $bank_data_pins
set_max_delay 6.0 -ignore_clock_latency -from $bank_clock_pins -to $ring_data_pins
set_false_path -hold -from $bank_clock_pins -to $ring_data_pins
