# ----------------------------------------------------------------------------
# placement_image.tcl       Picture of the placed block
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/placed.def

# Cells, macros and the fence only: the grid would hide the placement
save_image -width 1600 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Regions true} \
  $::env(IMAGE_FILE)
