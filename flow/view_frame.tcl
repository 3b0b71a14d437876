# ----------------------------------------------------------------------------
# view_frame.tcl            The chip's timing frame of the block's ports
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks by mode
# ============================================================================

# Each clock is ideal at its port, so its edge is at the block's clock pin,
# and propagated through the block's tree
proc frame_clocks {mode core_period} {
  switch -- $mode {
    func {
      set clocks [dict create \
        core_clk  [dict create port core_clk  period $core_period] \
        lane_clk0 [dict create port lane_clk0 period 9.998] \
        lane_clk1 [dict create port lane_clk1 period 9.998] \
        lane_clk2 [dict create port lane_clk2 period 9.998] \
        lane_clk3 [dict create port lane_clk3 period 9.998] \
        ring_clk  [dict create port ring_clk  period 40.0]]
    }
    shift - capture {
      set clocks [dict create test_clk [dict create port test_clk period 40.0]]
    }
    default {
      error "frame_clocks: unknown mode $mode"
    }
  }
  dict for {clock setting} $clocks {
    create_clock -name $clock -period [dict get $setting period] [get_ports [dict get $setting port]]
  }
  set_propagated_clock [all_clocks]
  return $clocks
}

# ============================================================================
# Mode inputs
# ============================================================================

# The inputs that the mode holds, as in the block's constraints of that mode
proc frame_held {mode} {
  switch -- $mode {
    func    {return {test_mode 0 scan_en 0}}
    shift   {return {test_mode 1 scan_en 1}}
    capture {return {test_mode 1}}
  }
}

proc frame_mode {mode} {
  foreach {port value} [frame_held $mode] {
    set_case_analysis $value [get_ports $port]
  }
}

# Every input but the clock ports and the held ones
proc frame_data_inputs {mode} {
  set skip [concat {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 ring_clk test_clk} \
              [dict keys [frame_held $mode]]]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  return $inputs
}

# ============================================================================
# On-chip variation
# ============================================================================

# The block's sign-off derate, on cells and wires inside the block
proc frame_derate {} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
}
