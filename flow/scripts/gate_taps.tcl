# =============================================================================
# gate_taps.tcl - Lane gates on taps of the free tree, clock delays
# =============================================================================

# Hooks run inside a proc, and the procs below read these
global block

set block [ord::get_db_block]

proc is_repeater {cell} {
  regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [get_property $cell ref_name]
}

proc is_inverter {cell} {
  regexp {__(clkinv|inv)_\d+$} [get_property $cell ref_name]
}

proc rise_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    utl::error FLW 971 "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a tree with their polarity, and the pins it ends on
proc walk_tree {start {stop {}}} {
  set nets     {}
  set sinks    {}
  set frontier [list [list $start 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inverted
    set frontier [lrange $frontier 1 end]
    lappend nets [list $net $inverted]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[lsearch -exact $stop [get_full_name $cell]] >= 0} continue
      if {[is_repeater $cell]} {
        set out [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        if {$out ne ""} {
          lappend frontier [list $out [expr {($inverted + [is_inverter $cell]) % 2}]]
        }
      } else {
        lappend sinks $load
      }
    }
  }
  return [list $nets $sinks]
}

proc arrival_range {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [rise_arrival $pin]
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc gate_arrivals {gate} {
  set gclk [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name==GCLK"]]
  return [arrival_range [lindex [walk_tree $gclk] 1]]
}

# -----------------------------------------------------------------------------
# Root, free tree and gates
# -----------------------------------------------------------------------------

# The functional clock alone, while the taps are chosen
set_case_analysis 0 [get_ports scan_mode]

set root_cell [find_inst {^u_core_clk_mux\.u_cell$}]
set free_root [$block findInst core_free_root]
set gate_feed [$block findInst core_gate_feed]
set root      [[$free_root findITerm A] getNet]

# The root buffer only kept the gates off the free tree. The mux drives the
# free tree directly.
set free_net [[$free_root findITerm X] getNet]
foreach iterm [$free_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root
  }
}
odb::dbInst_destroy $free_root
odb::dbNet_destroy $free_net

set gates {}
foreach iterm [[[$gate_feed findITerm X] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend gates [$iterm getInst]
  }
}

estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Free tree arrivals and tap candidates
# -----------------------------------------------------------------------------

proc free_tree {root tap_buffers} {
  set stop {}
  foreach buffer $tap_buffers {
    lappend stop [$buffer getName]
  }
  return [walk_tree [sta::db_to_sta_net $root] $stop]
}

# Taps are nets of the free tree in the clock's own polarity, driven by a
# cell of drive 8 or more other than the clock mux
proc tap_candidates {nets} {
  set taps {}
  foreach entry $nets {
    lassign $entry net inverted
    if {$inverted} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    if {![regexp {_(8|12|16)$} [get_property $cell ref_name]]} continue
    # Not the root: tap buffers beside the clock mux loaded its output with
    # a spread net that the router's repair then buffered (plan, clocking
    # section)
    if {[regexp {clk_mux\.} [get_full_name $cell]]} continue
    lappend taps [list [sta::sta_to_db_net $net] [inst_centre [sta::sta_to_db_inst $cell]] [rise_arrival $driver]]
  }
  return $taps
}

proc distance_um {from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {(abs($from_x - $to_x) + abs($from_y - $to_y)) / double($dbu)}]
}

# A feed of 1.46 mm from one clkbuf_16 read 0.68 ns at the gate with the
# kit's maximum RC and its via resistance, against the 0.5 ns limit. Feeds get
# double width and spacing, and a repeater every 1.1 mm.
proc repeater_count {distance} {
  return [expr {max(0, int(ceil($distance / 1100.0)) - 1)}]
}

# About 0.15 ns for each millimetre of wire, and 0.2 ns for each repeater
proc wire_delay {distance repeaters} {
  return [expr {0.00015 * $distance + 0.2 * $repeaters}]
}

# Tap whose arrival plus the gate's own offset lands nearest the target. Up
# to two repeaters more than the wire needs serve as delay, because two tree
# levels of one polarity lie 0.5 to 0.6 ns apart. An arrival past the latest
# free register counts double, and near taps win a tie. A gate in the west
# strip finds no early tap near it and looks further.
proc pick_tap {taps gate offset target latest} {
  set gate_centre [inst_centre $gate]
  foreach reach {600 1500 2500 4000} {
    set best ""
    set best_score 1e9
    foreach tap $taps {
      lassign $tap net centre arrival
      set distance [distance_um $centre $gate_centre]
      if {$distance > $reach} continue
      set needed [repeater_count $distance]
      foreach repeaters [list $needed [expr {$needed + 1}] [expr {$needed + 2}]] {
        set predicted [expr {$arrival + $offset + [wire_delay $distance $repeaters]}]
        set score [expr {abs($predicted - $target) + max(0.0, $predicted - $latest) + 0.0001 * $distance}]
        if {$score < $best_score} {
          set best_score $score
          set best [list $net $centre $repeaters $arrival $distance $predicted]
        }
      }
    }
    if {$best ne "" && [lindex $best 5] <= $latest} break
  }
  if {$best eq ""} {
    utl::error FLW 972 "no tap of the free tree near [$gate getName]"
  }
  utl::info FLW 976 [format "%s to %s with %d repeaters (%.3f ns, %.0f um), foreseen %.3f ns" \
    [$gate getName] [[lindex $best 0] getName] {*}[lrange $best 2 5]]
  return $best
}

proc feed_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 980 "[$inst getName] has no output"
}

# The feed's repeaters are clkinv_16, and the tap cell beside the tap is a
# clkinv_16 too when the repeaters are odd in number, else a clkbuf_16. At
# about 200 fF a clkinv_16 stage takes 0.2 ns at the slow corner and a
# clkbuf_16 0.37 ns. Returns the tap cell, which is made anew when its cell
# changes.
proc move_tap {gate buffer tap} {
  lassign $tap net centre count
  set block [ord::get_db_block]
  set clk   [$gate findITerm CLK]
  set stem  [string map {tap repeater} [$buffer getName]]

  # Repeaters of an earlier choice go first
  for {set index 1} {[set repeater [$block findInst ${stem}_$index]] ne "NULL"} {incr index} {
    set far_net [[feed_output $repeater] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $far_net
  }
  if {[$clk getNet] ne "NULL"} {
    $clk disconnect
  }

  set wanted [expr {$count % 2 ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]
  if {[[$buffer getMaster] getName] ne $wanted} {
    set name    [$buffer getName]
    set out_net [[feed_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $wanted] $name]
    [feed_output $buffer] connect $out_net
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $buffer setLocation {*}$centre
  $buffer setPlacementStatus PLACED

  set net [[feed_output $buffer] getNet]
  set inverter [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16]
  lassign $centre x y
  lassign [inst_centre $gate] gate_x gate_y
  for {set index 1} {$index <= $count} {incr index} {
    set repeater [odb::dbInst_create $block $inverter ${stem}_$index]
    set far_net  [odb::dbNet_create $block "[$net getName]_$index"]
    $far_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [feed_output $repeater] connect $far_net
    set share [expr {double($index) / ($count + 1)}]
    $repeater setLocation [expr {int($x + $share * ($gate_x - $x))}] [expr {int($y + $share * ($gate_y - $y))}]
    $repeater setPlacementStatus PLACED
    set net $far_net
  }
  $clk connect $net
  return $buffer
}

proc tap_offset {gate buffer gated_max} {
  set block  [ord::get_db_block]
  set net    [[$buffer findITerm A] getNet]
  set driver [get_pins -of_objects [sta::db_to_sta_net $net] -filter "direction==output"]
  set tap_centre [inst_centre [sta::sta_to_db_inst [get_cells -of_objects $driver]]]
  set distance [distance_um $tap_centre [inst_centre $gate]]
  set stem [string map {tap repeater} [$buffer getName]]
  for {set repeaters 0} {[$block findInst ${stem}_[expr {$repeaters + 1}]] ne "NULL"} {incr repeaters} {}
  return [expr {$gated_max - [rise_arrival $driver] - [wire_delay $distance $repeaters]}]
}

# -----------------------------------------------------------------------------
# First choice from the gate and subtree delays
# -----------------------------------------------------------------------------

set subtrees {}
foreach gate $gates {
  set cell [sta::db_to_sta_inst $gate]
  set gclk [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]
  lappend subtrees [expr {[lindex [gate_arrivals $cell] 1] - [rise_arrival $gclk]}]
}

set feed_net [[$gate_feed findITerm X] getNet]
odb::dbInst_destroy $gate_feed
odb::dbNet_destroy $feed_net

# Each gate gets a buffer beside its tap, so that the wire to the gate does
# not slow the registers below the tap
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set tap_buffers {}
foreach gate $gates {
  set index  [llength $tap_buffers]
  set buffer [odb::dbInst_create $block $tap_master core_gate_tap_$index]
  set net    [odb::dbNet_create $block core_gate_clk_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set clk [$gate findITerm CLK]
  if {[$clk getNet] ne "NULL"} {
    $clk disconnect
  }
  $clk connect $net
  lappend tap_buffers $buffer
}

estimate_parasitics -placement

lassign [free_tree $root $tap_buffers] tree_nets free_sinks
lassign [arrival_range $free_sinks] free_min free_max
# Routed with sign-off's parasitics, the gated registers came 0.08 ns later
# against the latest free register than these estimates had them, so the
# gates aim 0.13 ns before it
set gate_lead 0.13
set target [expr {$free_max - $gate_lead}]
set taps   [tap_candidates $tree_nets]
utl::info FLW 973 [format "free tree %d sinks, %.3f to %.3f ns, %d taps, gated target %.3f ns" \
  [llength $free_sinks] $free_min $free_max [llength $taps] $target]

# The feed's slow edge overstates the gate's own delay, so the first choice
# takes 0.25 ns for the tap buffer and 0.45 ns for the gate, their slow-corner
# delays at a sharp edge
set moved {}
foreach gate $gates buffer $tap_buffers subtree $subtrees {
  lappend moved [move_tap $gate $buffer [pick_tap $taps $gate [expr {0.7 + $subtree}] $target $free_max]]
}
set tap_buffers $moved

# -----------------------------------------------------------------------------
# Second and third choice from the measured offsets
# -----------------------------------------------------------------------------

foreach pass {2 3} {
  estimate_parasitics -placement
  lassign [free_tree $root $tap_buffers] tree_nets free_sinks
  lassign [arrival_range $free_sinks] free_min free_max
  set target [expr {$free_max - $gate_lead}]
  set taps   [tap_candidates $tree_nets]
  set moved {}
  foreach gate $gates buffer $tap_buffers {
    lassign [gate_arrivals [sta::db_to_sta_inst $gate]] gated_min gated_max
    if {abs($gated_max - $target) <= 0.1} {
      lappend moved $buffer
      continue
    }
    set offset [tap_offset $gate $buffer $gated_max]
    lappend moved [move_tap $gate $buffer [pick_tap $taps $gate $offset $target $free_max]]
  }
  set tap_buffers $moved
}

# -----------------------------------------------------------------------------
# Feed wiring
# -----------------------------------------------------------------------------

create_ndr -name gate_feed -width {met4:met5 *2} -spacing {met4:met5 *2}
foreach net [$block getNets] {
  if {[string match core_gate_clk_* [$net getName]]} {
    assign_ndr -ndr gate_feed -net [$net getName]
  }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------

estimate_parasitics -placement
lassign [free_tree $root $tap_buffers] tree_nets free_sinks
lassign [arrival_range $free_sinks] free_min free_max
utl::info FLW 974 [format "free tree %.3f to %.3f ns" $free_min $free_max]
foreach gate $gates buffer $tap_buffers {
  set cell [sta::db_to_sta_inst $gate]
  set clk  [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  lassign [gate_arrivals $cell] gated_min gated_max
  utl::info FLW 975 [format "%s on %s, clock %.3f ns, registers %.3f to %.3f ns" \
    [$gate getName] [[[$buffer findITerm A] getNet] getName] [rise_arrival $clk] $gated_min $gated_max]
}

unset_case_analysis [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Management registers level with the core tree in shift mode
# -----------------------------------------------------------------------------

# In shift mode the management clock reaches the core registers through the
# clock mux, and its own registers share scan chains and port budgets with
# them. Delay cells ahead of the management root bring its registers to the
# mean arrival of the core registers.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -placement
set core_mean    [mean_arrival [lindex [walk_tree [sta::db_to_sta_net $root]] 1]]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]

foreach direct_root [$block getInsts] {
  if {![string match *_direct_root [$direct_root getName]]} continue
  set direct_net [sta::db_to_sta_net [[$direct_root findITerm X] getNet]]
  set mean  [mean_arrival [lindex [walk_tree $direct_net] 1]]
  set step  0.0
  set count 0
  while {$core_mean - $mean > $step / 2 && $count < 12} {
    incr count
    set source [[$direct_root findITerm A] getNet]
    set name   "[string map {_direct_root {}} [$direct_root getName]]_delay_$count"
    set delay  [odb::dbInst_create $block $delay_master $name]
    set net    [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$delay findITerm A] connect $source
    [$delay findITerm X] connect $net
    [$direct_root findITerm A] disconnect
    [$direct_root findITerm A] connect $net
    $delay setLocation {*}[inst_centre $direct_root]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [mean_arrival [lindex [walk_tree $direct_net] 1]]
    set step  [expr {$later - $mean}]
    set mean  $later
  }
  utl::info FLW 977 [format "%s: %d delay cells, registers at %.3f ns in shift mode, core tree mean %.3f ns" \
    [$direct_root getName] $count $mean $core_mean]
}

unset_case_analysis [get_ports scan_mode]

detailed_placement
