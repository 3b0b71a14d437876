# ----------------------------------------------------------------------------
# part_image.tcl            Picture of the part's changed region
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# The touched nets are highlighted over the dimmed rest
set box {}
foreach name [split [string trim $::env(IMAGE_NETS)] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed net $name in $::env(IMAGE_DEF)"
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] \
        [expr {min([lindex $box 1], [lindex $corners 1])}] \
        [expr {max([lindex $box 2], [lindex $corners 2])}] \
        [expr {max([lindex $box 3], [lindex $corners 3])}]]
    }
  }
}

# The cells of the nets and 5 um round them
set margin 5.0
set units [$block getDbUnitsPerMicron]
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value) / $units + $sign * $margin}}]
puts "area $area um"

save_image -width 1400 -area $area \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(IMAGE_FILE)

exit
