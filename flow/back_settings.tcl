# ----------------------------------------------------------------------------
# back_settings.tcl         Settings of clock tree, routing and finish
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, in one
# session with both corners loaded
set fast_libs           [list $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

if {[info exists ::env(THREADS)]} {
  set thread_count      $::env(THREADS)
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Clock ports feed their muxes alone, and the mode inputs are held constant
# in every mode, so none of these needs a buffer
set port_buffer_cell    sg13g2_buf_4
set unbuffered_ports {
  core_clk test_clk ring_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3
  test_mode scan_en
}

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------

set trunk_cell          sg13g2_buf_16
set test_tap_cell       sg13g2_buf_8
set tap_count           8

# Trunk buffers are named from this prefix, and each output net after its
# buffer with the ending _out, since a net and an instance of one name
# confuse the parasitics reader of sign-off
set trunk_prefix        clock_trunk
set trunk_layers        Metal5-TopMetal1
set trunk_rule          clock_trunk
set trunk_rule_layers   {Metal5 TopMetal1}

# Longest run of trunk wire between two trunk buffers on the way from the
# pin to the middle of the block
set trunk_segment       800.0

# Trunk net that feeds the test input of each other domain's clock mux. A
# lane or ring tree below its mux takes about 0.5 ns longer than a slice
# below its tap, so these muxes join the trunk three levels above the taps,
# at the net into the middle node.
set test_clock_sources {
  lane*  clock_trunk_west_1_out
  ring   clock_trunk_west_1_out
}

# Buffers of the balance cell ahead of a test input's tap. The ring's tree
# is shallower than a lane's, and its registers took the test clock 0.45 ns
# (slow) and 0.23 ns (fast) before the register bank's, which failed hold in
# capture on the request registers' direct wires. Four buffers brought the
# ring within 0.10 ns of the bank at both corners; six balanced it at the
# fast corner but moved the other trees' test arrivals further apart.
set test_clock_delays {
  lane*  0
  ring   4
}

# ----------------------------------------------------------------------------
# Clock trees below the taps
# ----------------------------------------------------------------------------

set clock_cells         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout        8
set clock_max_skew      0.25
set clock_max_slew      0.20

# Delay ahead of the taps of early slices, in steps of one buffer
set balance_cell        sg13g2_buf_4
set balance_step        0.12
set balance_rounds      2

# Core branches that end earlier than the latest by more than this, at the
# tree stage, get buffers ahead of them (flow/cts.tcl)
set core_branch_window  [expr {[info exists ::env(CORE_BRANCH_WINDOW)] ? $::env(CORE_BRANCH_WINDOW) : 0.30}]

# A core clock gate whose registers lie along more of the strip than one
# trunk slice (the core's width over the tap count, about 380 um) is copied
# once for each slice-long run of them, of at least gate_clone_least
# registers (flow/gate_clones.tcl). A copy costs a gate and an always-on
# branch; the tree builder's own copying of gates copied none.
set gate_clone_least    8

# Clock gate of the lane FIFO words and its clock input
set clock_gate_cell     sg13g2_slgcp_1
set clock_gate_clock_pin CLK

# Delay ahead of a macro's clock pin, in steps of one buffer
set macro_step          0.10
set macro_clock_pin     A_CLK

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------

# At 8.0 ns the core paths lost up to 0.2 ns from this stage to the routed
# extraction, so setup is repaired 0.2 ns past zero here
set setup_margin_cts    0.20

# Edges slower than 1 ns make a path swing with the wire capacitance: one
# through two such nets read 0.33 ns worse at sign-off than on the nominal
# extraction here. Repair keeps every slew to 40% of Liberty's 2.5 ns limit.
set slew_margin         60

# Hold into the SRAMs needs 0.1 ns at the fast corner, and the same margin
# is kept everywhere
set hold_margin         0.10
set hold_buffer_percent 10

# Hold repair sees the SRAM inputs with this much more hold uncertainty than
# the constraints' 0.05 ns, so that routing, which took them from +0.10 to
# +0.069 ns in release 2.0, leaves them more margin. Their setup has over
# 2.5 ns to spare, so the buffers cost nothing there.
set hold_uncertainty    0.05
set macro_hold_extra    0.10

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

# No reserve on any layer. The adjustments that speed up other routers
# (0.65 on Metal2, 0.5 on Metal3, 0.15 above) overflow by about 300 tracks
# at the west edge of the lane fence, already on the placed design, and
# even 0.1 on Metal2 leaves a few gcells there over it. This detailed router
# needs no reserve for speed.
set layer_adjustments {
  Metal2     0.00
  Metal3     0.00
  Metal4     0.00
  Metal5     0.00
  TopMetal1  0.00
}

# Every round is spent on the last few gcells at the fence edge, rather than
# ending early once two rounds gain little
set congestion_iterations 200

# Timing on sign-off's extraction reads every register path within 0.03 ns
# of sign-off, so hold repair on it aims that far past zero. Extraction took
# the solver multiplier's setup from +0.18 ns after the tree to +0.12 ns on
# release 2.1's layout, so setup repair aims as far past zero as the tree's.
set routed_setup_margin 0.20
set routed_hold_margin  0.03
set routed_rounds       3

# ECO on the routed layout
set eco_rounds          3

set antenna_cell        sg13g2_antennanp
set antenna_margin      30
set route_seed          0

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fill only: decap cells break the Metal1 spacing rule M1.b
set fill_cells          {sg13g2_fill_2 sg13g2_fill_1}

set final_dir           $::env(RESULTS_DIR)/final
if {[info exists ::env(FINAL_DIR)]} {
  set final_dir         $::env(FINAL_DIR)
}
