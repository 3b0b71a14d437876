# ----------------------------------------------------------------------------
# crossing_no_pair.sdc      Bad input for the crossing report
# ----------------------------------------------------------------------------

# Ring station registers to the lane Gray synchronizers, a pair of register
# groups that no path joins
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_pins u_ring_station.req_toggle*/CLK] -to [get_pins g_lane*u_lane_fifo.g_sync*stage1*/D]
