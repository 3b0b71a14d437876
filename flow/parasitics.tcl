# ----------------------------------------------------------------------------
# parasitics.tcl            Extracted parasitics of each corner for timing
# ----------------------------------------------------------------------------

set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# The router's own extraction gives short nets more capacitance than
# sign-off's does, which read up to 0.18 ns of setup worse on the core
# clock, so routed timing extracts the DEF with OpenROAD as sign-off does.
# Returns the SPEF of each corner, the nominal one with its unit scaled.
proc extract_corners {def prefix {scales ""}} {
  if {$scales eq ""} {
    set scales $::capacitance_scale
  }
  set nominal $prefix.nominal.spef
  file delete $nominal
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $nominal
  if {[catch {exec openroad -no_init -no_splash -exit $::extract_script >& $prefix.extract.log}]} {
    error "extraction of $def failed, see $prefix.extract.log"
  }
  if {![file isfile $nominal]} {
    error "extraction of $def wrote no $nominal, see $prefix.extract.log"
  }

  set channel [open $nominal]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
    error "$nominal has no *C_UNIT line"
  }
  set files [dict create]
  dict for {corner scale} $scales {
    set file $prefix.$corner.spef
    set channel [open $file w]
    puts -nonewline $channel [regsub -line {^\*C_UNIT\s.*$} $text "*C_UNIT [expr {$unit_value * $scale}] $unit_name"]
    close $channel
    dict set files $corner $file
  }
  return $files
}
