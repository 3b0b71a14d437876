# ----------------------------------------------------------------------------
# gray_heavy_bit.sdc        Bad input for the Gray bus check
# ----------------------------------------------------------------------------

# A heavy load on one pointer bit of lane 1, so that its delay alone grows
# and the spread of that bus exceeds 1 ns
set_load 0.6 [get_nets -of_objects [get_pins {g_lane[1].u_lane_fifo.write_gray[2]*/Q}]]
