# =============================================================================
# clock_tree_levels.tcl - Levels, leaf clusters and hold cost of the core tree
# =============================================================================

# Run by openroad on a layout DEF, one session per corner:
#   CLOCK_DEF=build/flow/eco/frer.def CLOCK_CORNER=ss_100C_1v60 \
#   CLOCK_SPEF=build/signoff/frer/parasitics/ss_100C_1v60.spef \
#   openroad -no_init -no_splash -exit scripts/clock_tree_levels.tcl
# Without CLOCK_SPEF the parasitics are estimated from placement, which only
# a placed DEF allows. The functional mode is timed (scan_mode at 0).
#
# Printed, for the core tree from the clock mux output:
#   levels  one line per level of repeaters: cells, fanout, wire length of the
#           driven net, cell and wire delay, output slew and load
#   path    the stages on the way to the latest core sink
#   leaves  leaf buffers (all loads are sinks): sinks per leaf and the
#           half-perimeter of their sinks' box
#   gates   each clock gate: its feed from the root, clock pin arrival, and
#           the arrival range of its registers
#   hold    with CLOCK_HOLD=1: the registers and macro pins that hold cells
#           (instances named hold*) lead to, grouped by the clock branches of
#           launch and capture, with the skew between them at this corner
# The exit status is 1 if the tree is not found or a pin has no arrival.

set def_file  $::env(CLOCK_DEF)
set corner    $::env(CLOCK_CORNER)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set do_hold   [expr {[info exists ::env(CLOCK_HOLD)] && $::env(CLOCK_HOLD)}]

set mode        func
set report_name clock_tree_levels
source scripts/clock_session.tcl
set dbu [$block getDbUnitsPerMicron]
puts "clock_tree_levels: $def_file, $corner, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc is_repeater {cell} {
  regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [get_property $cell ref_name]
}

proc is_gate {cell} {
  regexp {__(sdlclkp|dlclkp)_\d+$} [get_property $cell ref_name]
}

proc short_cell {cell} {
  regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}
}

# Arrival of the clock's rising edge: a pin behind an odd number of inverters
# sees it as a falling one
proc is_inverter {cell} {
  regexp {__(clkinv|inv)_\d+$} [get_property $cell ref_name]
}

proc arrival {pin} {
  set edge rise
  if {[dict exists $::polarity [get_full_name $pin]] && [dict get $::polarity [get_full_name $pin]]} {
    set edge fall
  }
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    puts "clock_tree_levels: FAIL, [get_full_name $pin] has no arrival"
    exit 1
  }
  return $value
}

proc slew {pin} {
  set edge rise
  if {[dict exists $::polarity [get_full_name $pin]] && [dict get $::polarity [get_full_name $pin]]} {
    set edge fall
  }
  return [get_property $pin slew_max_$edge]
}

proc output_pin {cell} {
  return [get_pins -of_objects $cell -filter "direction==output"]
}

proc input_pin {cell} {
  if {[is_gate $cell]} {
    return [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  }
  return [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
}

# Half-perimeter of a net's pins in um (the routed length is not read)
proc net_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$db_net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::dbu)}]
}

# Load of a net in fF: pin capacitances from the library and the wire's from
# the placement estimate. With a SPEF read, the net report gives no wire
# capacitance, so no load is given (-1, printed as 0).
proc net_load_ff {net} {
  if {$::spef_file ne ""} {
    return -1
  }
  set total 0.0
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Pin|Wire) capacitance:\s+[-0-9.e]+-([-0-9.e]+)} $line -> kind value]} {
      set total [expr {$total + $value}]
    }
  }
  # report_net gives pF with the kit's units
  return [expr {$total * 1000.0}]
}

proc stats {values} {
  if {![llength $values]} {
    return [list 0 0 0]
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

proc histogram {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts $name
  }
  set parts {}
  foreach name [lsort [dict keys $counts]] {
    lappend parts "$name:[dict get $counts $name]"
  }
  return [join $parts " "]
}

# -----------------------------------------------------------------------------
# Core tree from the clock mux output
# -----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_mode]
report_worst_slack -max > /dev/null

set root_cell [get_cells u_core_clk_mux.u_cell]
if {$root_cell eq ""} {
  puts "clock_tree_levels: FAIL, u_core_clk_mux.u_cell not found"
  exit 1
}
set root_out [output_pin $root_cell]
set root_net [get_nets -of_objects $root_out]

# Breadth-first over repeaters; clock gates end the walk and are listed apart.
# Entries: cell, level, parent output pin
set level_cells [dict create]
set parent      [dict create]
set polarity    [dict create]
set leaves      {}
set gates       {}
set sinks       {}
set frontier [list [list $root_net 0 $root_out 0]]
while {[llength $frontier]} {
  lassign [lindex $frontier 0] net level driver inverted
  set frontier [lrange $frontier 1 end]
  dict set polarity [get_full_name $driver] $inverted
  set sink_count 0
  set repeater_count 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {clk_mux\.} [get_full_name $cell]]} continue
    dict set parent [get_full_name $load] $driver
    dict set polarity [get_full_name $load] $inverted
    if {[is_repeater $cell]} {
      incr repeater_count
      dict lappend level_cells [expr {$level + 1}] $cell
      set out [output_pin $cell]
      lappend frontier [list [get_nets -of_objects $out] [expr {$level + 1}] $out [expr {($inverted + [is_inverter $cell]) % 2}]]
    } elseif {[is_gate $cell] && [get_property $load lib_pin_name] eq "CLK"} {
      lappend gates [list $cell $level]
    } else {
      incr sink_count
      lappend sinks [list $load $level]
    }
  }
  if {$sink_count && !$repeater_count && $level > 0} {
    lappend leaves [get_cells -of_objects $driver]
  }
}

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

puts "\nlevels (fanout: loads of the cell's output net; wire: half-perimeter of its pins in um;"
puts "cell and wire delay in ns; slew at the output in ns; load in fF, placement estimates only)"
puts [format "%5s %5s %-44s %-15s %-18s %-15s %-15s %-15s %-15s" level cells types \
  "fanout min/avg/max" "wire min/avg/max" "cell dly min/max" "wire dly max" "out slew max" "load min/max"]
foreach level [lsort -integer [dict keys $level_cells]] {
  set cells [dict get $level_cells $level]
  set types {}
  set fanouts {}
  set lengths {}
  set cell_delays {}
  set wire_delays {}
  set slews {}
  set loads {}
  foreach cell $cells {
    lappend types [short_cell $cell]
    set in  [input_pin $cell]
    set out [output_pin $cell]
    set net [get_nets -of_objects $out]
    lappend fanouts [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    lappend lengths [net_length $net]
    lappend cell_delays [expr {[arrival $out] - [arrival $in]}]
    set from [dict get $parent [get_full_name $in]]
    lappend wire_delays [expr {[arrival $in] - [arrival $from]}]
    lappend slews [slew $out]
    lappend loads [net_load_ff $net]
  }
  lassign [stats $fanouts] f_min f_avg f_max
  lassign [stats $lengths] l_min l_avg l_max
  lassign [stats $cell_delays] d_min d_avg d_max
  lassign [stats $wire_delays] w_min w_avg w_max
  lassign [stats $slews] s_min s_avg s_max
  lassign [stats $loads] c_min c_avg c_max
  puts [format "%5d %5d %-44s %3d/%5.1f/%3d     %4.0f/%5.0f/%5.0f   %5.3f/%5.3f     %5.3f           %5.3f           %5.0f/%5.0f" \
    $level [llength $cells] [histogram $types] $f_min $f_avg $f_max $l_min $l_avg $l_max \
    $d_min $d_max $w_max $s_max $c_min $c_max]
}
puts [format "root net: driver %s, fanout %d, wire %.0f um, load %.0f fF, slew %.3f ns" \
  [short_cell $root_cell] [llength [get_pins -quiet -of_objects $root_net -filter "direction==input"]] \
  [net_length $root_net] [net_load_ff $root_net] [slew $root_out]]

# -----------------------------------------------------------------------------
# Path to the latest sink of the free tree and of the whole core tree
# -----------------------------------------------------------------------------

proc trace_path {sink} {
  set stages {}
  set pin $sink
  while {1} {
    set name [get_full_name $pin]
    if {![dict exists $::parent $name]} break
    set driver [dict get $::parent $name]
    set cell [get_cells -of_objects $driver]
    set net  [get_nets -of_objects $driver]
    set box  [[sta::sta_to_db_inst $cell] getBBox]
    set stages [linsert $stages 0 [format "  %-40s %-10s (%5.0f,%5.0f) out %6.3f ns slew %5.3f fanout %3d wire %5.0f um load %5.0f fF" \
      [get_full_name $cell] [short_cell $cell] [expr {[$box xMin] / double($::dbu)}] \
      [expr {[$box yMin] / double($::dbu)}] [arrival $driver] [slew $driver] \
      [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] [net_length $net] [net_load_ff $net]]]
    if {$cell eq $::root_cell} break
    set pin [input_pin $cell]
  }
  return $stages
}

set latest ""
set latest_arrival -1e9
set free_arrivals {}
foreach entry $sinks {
  set pin [lindex $entry 0]
  set value [arrival $pin]
  lappend free_arrivals $value
  if {$value > $latest_arrival} {
    set latest_arrival $value
    set latest $pin
  }
}
lassign [stats $free_arrivals] a_min a_avg a_max
puts [format "\nfree sinks: %d, arrivals %.3f to %.3f ns (mean %.3f)" [llength $sinks] $a_min $a_max $a_avg]
puts "path to the latest free sink [get_full_name $latest] ([format %.3f $latest_arrival] ns):"
puts [join [trace_path $latest] "\n"]

# -----------------------------------------------------------------------------
# Leaf clusters
# -----------------------------------------------------------------------------

set sizes {}
set diameters {}
set leaf_delays {}
set leaf_types {}
foreach leaf $leaves {
  set net [get_nets -of_objects [output_pin $leaf]]
  set xs {}
  set ys {}
  set count 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend sizes $count
  lappend diameters [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  lappend leaf_delays [expr {[arrival [output_pin $leaf]] - [arrival [input_pin $leaf]]}]
  lappend leaf_types [short_cell $leaf]
}
lassign [stats $sizes] z_min z_avg z_max
lassign [stats $diameters] r_min r_avg r_max
lassign [stats $leaf_delays] e_min e_avg e_max
puts [format "\nleaves of the free tree: %d (%s)" [llength $leaves] [histogram $leaf_types]]
puts [format "  sinks per leaf   min %d, mean %.1f, max %d" $z_min $z_avg $z_max]
puts [format "  half-perimeter   min %.0f, mean %.0f, max %.0f um" $r_min $r_avg $r_max]
puts [format "  leaf cell delay  min %.3f, mean %.3f, max %.3f ns" $e_min $e_avg $e_max]
set size_bins [dict create]
foreach size $sizes {
  dict incr size_bins [expr {($size / 4) * 4}]
}
set parts {}
foreach bin [lsort -integer [dict keys $size_bins]] {
  lappend parts "$bin-[expr {$bin + 3}]:[dict get $size_bins $bin]"
}
puts "  size histogram   [join $parts {  }]"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

puts "\nclock gates (level: repeaters between the mux and the gate)"
set gated_all {}
foreach entry $gates {
  lassign $entry gate level
  set clk  [input_pin $gate]
  set gclk [get_nets -of_objects [output_pin $gate]]
  set gated {}
  set frontier [list $gclk]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[is_repeater $cell]} {
        lappend frontier [get_nets -of_objects [output_pin $cell]]
      } else {
        lappend gated [arrival $load]
      }
    }
  }
  lassign [stats $gated] g_min g_avg g_max
  lappend gated_all {*}$gated
  set feed [dict get $parent [get_full_name $clk]]
  puts [format "  %-52s level %2d feed %-34s %5.0f um, clk %.3f ns, %3d registers %.3f to %.3f ns" \
    [get_full_name $gate] $level [get_full_name [get_cells -of_objects $feed]] \
    [net_length [get_nets -of_objects $feed]] [arrival $clk] [llength $gated] $g_min $g_max]
}
lassign [stats $gated_all] g_min g_avg g_max
puts [format "core tree: free %.3f to %.3f ns, gated %.3f to %.3f ns" $a_min $a_max $g_min $g_max]

# -----------------------------------------------------------------------------
# Hold cells: their endpoints and the clock branches of launch and capture
# -----------------------------------------------------------------------------

# Branch of a register clock pin: the clock gate, clock mux or leaf of the
# free tree that it hangs on, read upward through repeaters
proc branch_of {pin} {
  set current $pin
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      return none
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return "port [get_full_name $net]"
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[is_gate $cell]} {
      regsub {^g_port\[(\d)\]\.u_ingress_lane\.u_clock_gate\.u_cell} $name {lane\1} name
      regsub {^g_port\[(\d)\]\.} $name {port\1.} name
      return "gate $name"
    }
    if {[regexp {clk_mux\.} $name]} {
      regsub {^g_port\[(\d)\]\.u_rx_clk_mux\.u_cell$} $name {rx\1} name
      if {$name eq "u_core_clk_mux.u_cell"} {
        # Free core registers: west of the lane SRAM band or east of it
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set name [expr {[$box xMin] < $::band_middle ? "core west" : "core east"}]
      }
      return "free $name"
    }
    if {![is_repeater $cell]} {
      return "other $name"
    }
    set current [input_pin $cell]
  }
}

if {$do_hold} {
  # Middle of the lane SRAM band, between the two SRAM columns
  set band_lo {}
  set band_hi {}
  foreach inst [$block getInsts] {
    if {[string match {g_port*u_sram_lo.u_macro} [$inst getName]]} {
      lappend band_lo [[$inst getBBox] xMax]
    } elseif {[string match {g_port*u_sram_hi.u_macro} [$inst getName]]} {
      lappend band_hi [[$inst getBBox] xMin]
    }
  }
  set band_middle [expr {([lindex [lsort -integer $band_lo] end] + [lindex [lsort -integer $band_hi] 0]) / 2}]
  set endpoints [dict create]
  set port_cells 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    # Forward through buffers to the first pin that is not a buffer's
    set cell [get_cells [$inst getName]]
    set count 0
    set load ""
    while {[is_repeater $cell] && $count < 64} {
      set net   [get_nets -of_objects [output_pin $cell]]
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      if {![llength $loads]} {
        # A cell that drives an output port alone
        set load ""
        break
      }
      set load [lindex $loads 0]
      set cell [get_cells -of_objects $load]
      incr count
    }
    if {$load eq ""} {
      incr port_cells
      continue
    }
    dict incr endpoints [get_full_name $load]
  }
  puts [format "\nhold cells: %d endpoints, and %d cells that lead to an output port" [dict size $endpoints] $port_cells]
  set groups [dict create]
  foreach endpoint [dict keys $endpoints] {
    set cells [dict get $endpoints $endpoint]
    # The worst hold path into the endpoint, read from its report
    sta::redirect_string_begin
    report_checks -path_delay min -to [get_pins $endpoint] -fields {} -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text -> start]} {
      dict lappend groups "untimed" [list $cells 0 0]
      continue
    }
    set start_cell [get_cells -quiet $start]
    set clock_pin ""
    if {$start_cell ne ""} {
      set clock_pin [get_pins -quiet -of_objects $start_cell -filter "is_register_clock==1"]
    }
    set end_cell  [get_cells -of_objects [get_pins $endpoint]]
    set end_clock [get_pins -quiet -of_objects $end_cell -filter "is_register_clock==1"]
    if {$clock_pin eq "" || $end_clock eq ""} {
      set key "port or macro: [expr {$clock_pin eq {} ? {input} : [branch_of [lindex $clock_pin 0]]}] -> [expr {$end_clock eq {} ? {macro} : [branch_of [lindex $end_clock 0]]}]"
      dict lappend groups $key [list $cells 0 0]
      continue
    }
    set launch_pin [lindex $clock_pin 0]
    set capture_pin [lindex $end_clock 0]
    set key "[branch_of $launch_pin] -> [branch_of $capture_pin]"
    set skew [expr {[get_property $capture_pin arrival_min_rise] - [get_property $launch_pin arrival_min_rise]}]
    dict lappend groups $key [list $cells $skew]
  }
  puts [format "%-70s %6s %9s %22s" "launch branch -> capture branch" cells endpoints "skew min/avg/max (ns)"]
  set ordered {}
  foreach key [dict keys $groups] {
    set total 0
    set skews {}
    foreach entry [dict get $groups $key] {
      lassign $entry cells skew
      incr total $cells
      lappend skews $skew
    }
    lappend ordered [list $key $total [llength [dict get $groups $key]] {*}[stats $skews]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $ordered] {
    lassign $entry key total count s_min s_avg s_max
    puts [format "%-70s %6d %9d   %6.3f/%6.3f/%6.3f" $key $total $count $s_min $s_avg $s_max]
  }
}

unset_case_analysis [get_ports scan_mode]
exit 0
