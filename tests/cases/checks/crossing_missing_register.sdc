# ----------------------------------------------------------------------------
# crossing_missing_register.sdc  Bad input for the crossing report
# ----------------------------------------------------------------------------

# A third stage that the ring synchronizer never had, bounded as a crossing
set_max_delay 6.0 -ignore_clock_latency -to [get_pins -quiet u_ack_sync.stage3*/D]
set_false_path -hold -to [get_pins -quiet u_ack_sync.stage3*/D]
