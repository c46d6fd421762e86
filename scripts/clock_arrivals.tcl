# =============================================================================
# clock_arrivals.tcl - Arrival and slew at every pin of the core clock tree
# =============================================================================

# Run by openroad on a routed DEF with the corner's extracted parasitics:
#   CLOCK_DEF=build/fix_eco/layout/frer.def CLOCK_CORNER=ss_100C_1v60 \
#   CLOCK_SPEF=build/signoff/frer_fix/parasitics/ss_100C_1v60.spef \
#   CLOCK_OUT=arrivals.tsv openroad -no_init -no_splash -exit scripts/clock_arrivals.tcl
# Functional mode. Walks the core tree from the clock mux output as the clock
# report does (repeaters and clock gates lead on) and writes one line a pin:
#   pin  kind  arrival_ns  slew_ns  parent_pin  net  cell  master  x_um  y_um
# kind is in (repeater or gate input), out (its output) or sink. Arrival and
# slew are of the rising clock edge, late, as the clock report reads them.
# clock_compare.py reads two such files. The exit status is 1 if the tree is
# not found or a pin has no arrival.

set def_file  $::env(CLOCK_DEF)
set corner    $::env(CLOCK_CORNER)
set spef_file $::env(CLOCK_SPEF)
set out_file  $::env(CLOCK_OUT)
set mode        func
set report_name clock_arrivals
source scripts/clock_session.tcl
set dbu [$block getDbUnitsPerMicron]

proc leads_on {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
    return 1
  }
  return [expr {[regexp {__(sdlclkp|dlclkp)_\d+$} $master] && [get_property $pin lib_pin_name] eq "CLK"}]
}

proc value {pin property} {
  set v [get_property $pin $property]
  if {![string is double -strict $v] || abs($v) > 1e6} {
    puts "clock_arrivals: FAIL, [get_full_name $pin] has no $property"
    exit 1
  }
  return $v
}

proc line {pin kind parent net} {
  set cell [get_cells -of_objects $pin]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [format "%s\t%s\t%.4f\t%.4f\t%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $pin] $kind \
    [value $pin arrival_max_rise] [value $pin slew_max_rise] $parent [get_full_name $net] \
    [get_full_name $cell] [get_property $cell ref_name] \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

set root [get_cells -quiet u_core_clk_mux.u_cell]
if {$root eq ""} {
  puts "clock_arrivals: FAIL, u_core_clk_mux.u_cell not found"
  exit 1
}
set root_out [get_pins -of_objects $root -filter "direction==output"]
set lines [list [line $root_out out - [get_nets -of_objects $root_out]]]
set frontier [list $root_out]
set sinks 0
while {[llength $frontier]} {
  set driver [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [get_nets -of_objects $driver]
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {clk_mux\.} [get_full_name $cell]]} continue
    if {[leads_on $load]} {
      lappend lines [line $load in [get_full_name $driver] $net]
      set out [get_pins -of_objects $cell -filter "direction==output"]
      lappend lines [line $out out [get_full_name $load] [get_nets -of_objects $out]]
      lappend frontier $out
    } else {
      lappend lines [line $load sink [get_full_name $driver] $net]
      incr sinks
    }
  }
}

set f [open $out_file w]
puts $f [join $lines "\n"]
close $f
puts "clock_arrivals: $corner, parasitics $parasitics, [llength $lines] pins, $sinks sinks, written to $out_file"
exit 0
