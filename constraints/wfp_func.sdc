# ----------------------------------------------------------------------------
# wfp_func.sdc              Functional mode constraints of both speed grades
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================

# Functional clocks pass every clock mux, and each reset synchronizer drives
# its domain
set_case_analysis 0 [get_ports test_mode]

# Scan is off in the functional mode. The flow may leave the enable free
# (SCAN_EN_FREE=1) so that shift paths get hold repair on the functional trees.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
    # Scan enable is low in functional operation, so shift paths are not timed here
    set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Clocks
# ============================================================================

# The core period is the speed grade's, set by the grade's own file, which is
# read first (constraints/grade115_func.sdc, constraints/grade125_func.sdc)
if {![info exists ::wfp_core_period_ns]} {
    error "wfp_func.sdc: no core period; read a grade's file, constraints/grade*_func.sdc, first"
}
create_clock -name core_clk  -period $::wfp_core_period_ns [get_ports core_clk]
create_clock -name lane_clk0 -period 9.998 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 9.998 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 9.998 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 9.998 [get_ports lane_clk3]
create_clock -name ring_clk  -period 40.0  [get_ports ring_clk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks lane_clk*]
set_clock_uncertainty -setup 0.80 [get_clocks ring_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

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
# Port reference
# ============================================================================

# Budgets count from each clock's mean arrival at its registers, which is
# measured once a clock and shared by the ports of its domain
source /opt/signoff/sdc.tcl
set arrival [dict create]
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk} {
    dict set arrival $clock [at_mean_arrival $clock]
}

# ============================================================================
# Lanes
# ============================================================================

foreach lane {0 1 2 3} {
    set outside [dict get $arrival lane_clk$lane]
    set ports   [get_ports [list lane_data${lane}* lane_valid$lane]]
    set_input_delay {*}$outside -max 4.0 $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

# ============================================================================
# Records
# ============================================================================

set outside [dict get $arrival core_clk]
set_input_delay  {*}$outside -max 4.3 [get_ports rec_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$outside -max 4.3 [get_ports {rec_data* rec_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {rec_data* rec_valid}]

# ============================================================================
# Register ring
# ============================================================================

set outside [dict get $arrival ring_clk]
set_input_delay  {*}$outside -max 18.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$outside -min 0.0  [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$outside -max 18.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$outside -min 0.0  [get_ports {ring_out_data* ring_out_frame}]

# ============================================================================
# Scan ports
# ============================================================================

# A chain end follows its last flip-flop in this mode too. Chains 0 to 11 are
# core, 12 to 15 lanes 0 to 3 and 16 the ring, and each end takes the budget
# of its own domain's interface.
set chain_clocks [concat [lrepeat 12 core_clk] lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk]
set chain_budgets [concat [lrepeat 12 4.3] 4.0 4.0 4.0 4.0 18.0]
for {set chain 0} {$chain < 17} {incr chain} {
    set outside [dict get $arrival [lindex $chain_clocks $chain]]
    set budget  [lindex $chain_budgets $chain]
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ============================================================================
# Resets
# ============================================================================

set reset_ports [get_ports {core_rst_n lane_rst_n* ring_rst_n}]

# Reset ports are asynchronous. Each reaches only reset synchronizers and the
# first stage of a level synchronizer, so it is bounded in place of a budget.
set_max_delay 6.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ============================================================================
# Crossings
# ============================================================================

# Every crossing is named by its pins, not its clocks, so that the same bound
# holds in shift, where all registers run on the test clock. Each ends on
# functional data pins (D) alone, so that no scan path loses its hold check.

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

set gray_max_delay 6.0
if {[info exists ::env(GRAY_MAX_DELAY)]} {
    set gray_max_delay $::env(GRAY_MAX_DELAY)
}
set gray_pins [get_pins g_lane*u_lane_fifo.g_sync*stage1*/D]

# Gray write pointers, lane to core. The flow holds them near 1 ns so that
# the spread across each bus stays under 1 ns.
set_max_delay $gray_max_delay -ignore_clock_latency -to $gray_pins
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

# ============================================================================
# Scan enable in the flow
# ============================================================================

if {$scan_en_free} {
    # The enable is static in use and reaches every domain, so it is bounded
    # rather than timed against one clock
    set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
