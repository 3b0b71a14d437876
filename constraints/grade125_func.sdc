# ----------------------------------------------------------------------------
# grade125_func.sdc         Functional mode of the 125 MHz speed grade
# ----------------------------------------------------------------------------

# The core clock period of this grade, the 2.0 GS/s digitizer's clock divided by 16
# (specification, section Speed grades). The common functional constraints,
# constraints/wfp_func.sdc, are read after this file and take the period from it.
set ::wfp_core_period_ns 8.0
