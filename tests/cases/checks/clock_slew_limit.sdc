# ----------------------------------------------------------------------------
# clock_slew_limit.sdc      Clock-path slew limit that no tree meets
# ----------------------------------------------------------------------------

# Read after each mode's constraints, so that the clock tree check measures
# the slew on every clock path against 50 ps and fails
set_max_transition 0.05 -clock_path [all_clocks]
