# ----------------------------------------------------------------------------
# channel_tap_stale.sed     Fitter channel tap that misses the sweep's load
# ----------------------------------------------------------------------------

s/channel_tap\[c\] <= 16'd1 << guard;/channel_tap[c] <= channel_tap[c];/
