# ----------------------------------------------------------------------------
# grade125_func.sdc         Functional mode of the 125 MHz speed grade
# ----------------------------------------------------------------------------

# The core clock period of this grade, the 2.0 GS/s digitizer's clock divided by 16
# (specification, section Clocks and speed grades). Everything else of the
# functional mode is common to both grades.
set ::wfp_core_period_ns 8.0

source [file join [file dirname [info script]] wfp_func.sdc]
