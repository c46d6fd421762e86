# =============================================================================
# functional_eco.tcl - Functional change on the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Design, corners and constraints
# -----------------------------------------------------------------------------

define_corners ss ff
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(ECO_INPUT_ODB)

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} $::env(ECO_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

source $::env(FLOW_SCRIPTS)/route_check.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Wire length and pins of each routed net of the release layout, to find
# the nets that the router took round the ECO's cells
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set release_nets [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    dict set release_nets [$net getName] [list [[$net getWire] getLength] [net_pins $net]]
  }
}

# Cones of the changed registers, from eco_cones.py
source $::env(ECO_CHANGES)

# Signal nets of the release layout that are already within the final margin
# of the slew limit. Any other net must end under that margin, since the
# incremental router may take a net round the new cells.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set near_limit [dict create]
set slew_limit [sta::max_slew_check_limit]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $slew_limit * (1.0 - $::env(ECO_FINAL_MARGIN) / 100.0) } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set near_limit [[sta::sta_to_db_net $net] getName] 1
    }
  }
}
puts "eco: [dict size $near_limit] nets of the release layout within the final slew margin"

# Registers and latest clock arrival of each leaf of the trees
proc leaf_timing { } {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![string match "clknet_leaf_*" [$net getName]] } {
      continue
    }
    set sinks  0
    set latest ""
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr sinks
      set pin [get_pins [db_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if { [string is double -strict $arrival] && ($latest eq "" || $arrival > $latest) } {
        set latest $arrival
      }
    }
    if { $latest ne "" } {
      dict set leaves [$net getName] [list $sinks $latest]
    }
  }
  return $leaves
}

# Names as the database holds them, with escaped brackets
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

set release_leaves [leaf_timing]

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    error "eco: no instance $name in the layout"
  }
  return $inst
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc is_buffer { master } {
  return [regexp {__(buf|clkbuf)_\d+$} [$master getName]]
}

set report [open $::env(ECO_REPORTS)/changes.txt w]
puts $report "# Cells and nets changed by the functional ECO"

# Net for a cone leaf: a pin of a kept cell, an input port (after its input
# buffer, where the loads are), or a net of the ECO's own
proc source_net { spec } {
  global block prefix
  lassign $spec kind name
  switch $kind {
    pin {
      set slash [string last / $name]
      return [pin_net [find_inst [string range $name 0 [expr {$slash - 1}]]] \
                [string range $name [expr {$slash + 1}] end]]
    }
    port {
      set bterm [$block findBTerm [db_name $name]]
      set net   [$bterm getNet]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]] } {
          return [pin_net [$iterm getInst] X]
        }
      }
      return $net
    }
    net {
      set net [$block findNet ${prefix}_$name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block ${prefix}_$name]
      }
      return $net
    }
  }
  error "eco: unknown source $spec"
}

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

# The incremental router keeps the routes of nets that stay as they are
global_route -start_incremental

set touched_nets [dict create]
set own_nets     [dict create]
set added        [dict create]

# Cells of the ECO's own, by name, since repair may take some out again
proc added_insts { } {
  global block added
  set found {}
  foreach name [dict keys $added] {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend found $inst
    }
  }
  return $found
}

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "eco: no cell $name"
  }
  return $master
}

# New registers, as the scan flops of the layout
set scan_flop {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp dfrbp sdfrbp dfsbp sdfsbp dfbbp sdfbbp dfbbn sdfbbn
               dfrtn sdfrtn dfxbp sdfxbp}
set new_registers {}
foreach entry $eco_new_registers {
  lassign $entry name master
  set outputs [lrange $entry 2 end]
  regexp {^sky130_fd_sc_hd__(\w+)_(\d+)$} $master -> function size
  if { ![dict exists $scan_flop $function] } {
    error "eco: no scan flop for $master"
  }
  set inst [odb::dbInst_create $block [find_master sky130_fd_sc_hd__[dict get $scan_flop $function]_$size] \
              [db_name $name]]
  # A register renamed by the change, such as one that lost its reset,
  # meets the output net of the register that it replaces
  foreach output $outputs {
    lassign $output pin net_name
    if { [$block findNet [db_name $net_name]] ne "NULL" } {
      set net_name ${prefix}_$net_name
    }
    set net [odb::dbNet_create $block [db_name $net_name]]
    [$inst findITerm $pin] connect $net
    dict set own_nets [$net getName] 1
  }
  dict set added [$inst getName] 1
  lappend new_registers $inst
}

# New gates
set index 0
foreach gate $eco_gates {
  set master [find_master [lindex $gate 0]]
  set inst   [odb::dbInst_create $block $master ${prefix}_gate_$index]
  incr index
  foreach term [lrange $gate 1 end] {
    lassign $term pin spec
    set net [source_net $spec]
    [$inst findITerm $pin] connect $net
    touch $net
    if { [lindex $spec 0] eq "net" } {
      dict set own_nets [$net getName] 1
    }
  }
  dict set added [$inst getName] 1
}
puts "eco: [llength $eco_gates] gates added"

# Inputs of changed and new registers. A clock pin first joins the tree of
# the register named, and moves to the nearest leaf once placed.
set clock_of  [dict create]
set endpoints {}
set released  {}
foreach connection $eco_connections {
  lassign $connection name pin spec
  set inst  [find_inst $name]
  set iterm [$inst findITerm $pin]
  if { [lindex $spec 0] eq "clock" } {
    set net [pin_net [find_inst [lindex $spec 1]] $pin]
    dict set clock_of [$inst getName] $net
  } else {
    set net [source_net $spec]
  }
  if { [$iterm getNet] ne "NULL" } {
    touch [$iterm getNet]
    lappend released [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend endpoints "[$inst getName]/$pin"
  puts $report "connect $name/$pin [$net getName]"
}
puts "eco: [llength $eco_connections] register inputs connected"

# Registers that the change takes out. A scan chain through one is joined
# across it.
foreach name $eco_removed_registers {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach iterm [[pin_net $inst Q] getITerms] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      $iterm disconnect
      $iterm connect $scan_in
      touch $scan_in
    }
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend released [$iterm getNet]
    }
  }
  puts $report "remove register $name"
  odb::dbInst_destroy $inst
}

# -----------------------------------------------------------------------------
# Gates that drive nothing
# -----------------------------------------------------------------------------

proc has_loads { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL" } {
      return 1
    }
  }
  return 0
}

# Starting from the nets that changed registers no longer read, logic,
# buffers and ties whose every output is unloaded go, with the antenna
# diodes on their nets, and then the drivers of their inputs in turn
proc is_gate { master } {
  return [expr {![$master isBlock] && ![$master isSequential] && [$master getType] eq "CORE"}]
}

set removed 0
set worklist $released
while { [llength $worklist] } {
  set net [lindex $worklist end]
  set worklist [lrange $worklist 0 end-1]
  if { [has_loads $net] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![is_gate [$driver getMaster]] } {
    continue
  }
  set loaded 0
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]] } {
      set loaded 1
    }
  }
  if { $loaded } {
    continue
  }
  set diodes {}
  foreach iterm [$driver getITerms] {
    set driver_net [$iterm getNet]
    if { $driver_net eq "NULL" || [$driver_net isSpecial] } {
      continue
    }
    touch $driver_net
    if { [$iterm isOutputSignal] } {
      foreach load [$driver_net getITerms] {
        if { [[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
          lappend diodes [$load getInst]
        }
      }
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  foreach diode $diodes {
    puts $report "remove [$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
    incr removed
  }
  puts $report "remove [$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  incr removed
  lappend worklist {*}$inputs
}

# Nets left with no pin at all
set nets_removed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
puts "eco: $removed cells removed, $nets_removed nets removed"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# A new cell starts at the centre of the placed pins on its nets, clock and
# wide nets aside. Later passes take in the new cells already set, until
# every cell has a place and three passes have refined it. With
# ECO_MACRO_PINS set, an SRAM counts at its pin rather than at its origin,
# which lay 480 um from the state SRAM's write select, and a cell that drives
# an SRAM pin starts at that pin, as the layout's own drivers sit.
set macro_pins [expr {[info exists ::env(ECO_MACRO_PINS)] && $::env(ECO_MACRO_PINS) eq "1"}]

# With ECO_MACRO_PINS a start inside an SRAM or its halo moves to the
# nearest point just outside it. The legalizer otherwise took such cells
# up to 270 um away, to either side of the SRAM.
set block_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set margin [expr {3 * $dbu}]
    lappend block_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
proc outside_blocks { spot } {
  global block_boxes
  lassign $spot x y
  foreach box $block_boxes {
    lassign $box x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  return [list $x $y]
}

proc centre_of { inst placed { widest 24 } } {
  global macro_pins
  set spot [centre_spot $inst $placed $widest]
  if { $macro_pins && $spot ne {} } {
    set spot [outside_blocks $spot]
  }
  return $spot
}

proc centre_spot { inst placed widest } {
  global macro_pins
  if { $macro_pins } {
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if { [[[$other getInst] getMaster] isBlock] } {
          lassign [$other getAvgXY] found pin_x pin_y
          if { $found } {
            return [list $pin_x $pin_y]
          }
        }
      }
    }
  }
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > $widest } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![dict exists $placed [$other_inst getName]] } {
        continue
      }
      lassign [$other_inst getLocation] px py
      if { $macro_pins && [[$other_inst getMaster] isBlock] } {
        lassign [$other getAvgXY] found pin_x pin_y
        if { $found } {
          set px $pin_x
          set py $pin_y
        }
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr {round($x / double($count))}] [expr {round($y / double($count))}]]
}

remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set placed [$inst getName] 1
  }
}
for { set pass 0 } { $pass < 50 } { incr pass } {
  set waiting 0
  foreach inst [added_insts] {
    set spot [centre_of $inst $placed]
    if { $spot ne {} } {
      $inst setLocation {*}$spot
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    } else {
      incr waiting
    }
  }
  if { $waiting == 0 && $pass >= 3 } {
    break
  }
}
# A cell on wide nets alone, such as a tie or a buffer of a wide net, takes
# the centre of all its pins
foreach inst [added_insts] {
  if { ![$inst isPlaced] } {
    set spot [centre_of $inst $placed 1000000]
    if { $spot eq {} } {
      error "eco: no place found for [$inst getName]"
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
set planned [dict create]
foreach inst [added_insts] {
  dict set planned [$inst getName] [$inst getLocation]
}

# Every cell but the new ones is locked. Stacked at their neighbours'
# centre, the new cells overflowed the arbiter's routing by about 3,000, so
# the global placer spreads them from there onto free sites first, with its
# routability mode on. A change that mostly rebuilds cones in place is given
# no density, and its cells are only legalized into the sites of the cells
# that it took out, since the spreading moved the FIFO's new write selects a
# median 70 um from their registers. Legalization follows with the same
# cells locked.
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if { ![dict exists $added [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
if { $::env(ECO_PLACE_DENSITY) ne "" } {
  global_placement -skip_initial_place -routability_driven -density $::env(ECO_PLACE_DENSITY)
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $status $name] && [dict get $status $name] ne "NONE" && ![dict exists $added $name] } {
    $inst setPlacementStatus [dict get $status $name]
  }
}
set moved_far 0
set moved_most 0
foreach inst [added_insts] {
  lassign [dict get $planned [$inst getName]] px py
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
  if { $distance > 20 } {
    incr moved_far
  }
  set moved_most [expr {max($moved_most, $distance)}]
  puts $report [format "place %s %s at %.2f %.2f, %.1f um from its start" [$inst getName] \
                  [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts [format "eco: %d cells placed, %d of them over 20 um from their start, at most %.1f um" \
        [dict size $added] $moved_far $moved_most]

# -----------------------------------------------------------------------------
# Wires under new, moved and resized cells
# -----------------------------------------------------------------------------

puts "eco: [clear_under [added_insts]] nets with li1 under the placed cells lose their wires"

# -----------------------------------------------------------------------------
# Clock and scan of new registers
# -----------------------------------------------------------------------------

# Latest register arrival of each tree in the release layout. The 52 new
# registers on their nearest leaves moved the core tree's latest arrival by
# 4 ps, so a new register joins only a leaf whose release arrival is at
# least ECO_LEAF_EARLY ahead of its tree's latest. A leaf with three more
# registers was seen to arrive up to 0.11 ns later.
set tree_latest [dict create]
dict for {name figures} $release_leaves {
  set root [regsub {^clknet_leaf_\d+_} $name ""]
  set arrival [lindex $figures 1]
  if { ![dict exists $tree_latest $root] || $arrival > [dict get $tree_latest $root] } {
    dict set tree_latest $root $arrival
  }
}

# Nearest early leaf of the same tree, by the builder's names, that drives
# fewer registers than the builder's limit
proc nearest_leaf { inst tree_net } {
  global block release_leaves tree_latest
  set root [regsub {^clknet_leaf_\d+_} [$tree_net getName] ""]
  lassign [$inst getLocation] x y
  set best $tree_net
  set best_distance ""
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![string match "clknet_leaf_*_$root" $name] || ![dict exists $release_leaves $name] } {
      continue
    }
    if { [llength [$net getITerms]] > $::env(ECO_LEAF_SINKS) } {
      continue
    }
    if { [lindex [dict get $release_leaves $name] 1] > [dict get $tree_latest $root] - $::env(ECO_LEAF_EARLY) } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# Nearest scan flop of the release layout on the same tree, ahead of which
# a new register joins its chain
proc nearest_scan_flop { inst leaf } {
  global block added
  set root [regsub {^clknet_leaf_\d+_} [$leaf getName] ""]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach other [$block getInsts] {
    if { [dict exists $added [$other getName]] || ![string match *__sdf* [[$other getMaster] getName]] } {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if { $clock eq "NULL" || ![string match "clknet_*_$root" [$clock getName]] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

set chain_after [dict create]
foreach inst $new_registers {
  set leaf [nearest_leaf $inst [dict get $clock_of [$inst getName]]]
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  touch $leaf
  set next [nearest_scan_flop $inst $leaf]
  if { $next eq "" } {
    error "eco: no scan flop near [$inst getName]"
  }
  set scan_in [$next findITerm SCD]
  set before  [$scan_in getNet]
  [$inst findITerm SCD] connect $before
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  $scan_in disconnect
  $scan_in connect [pin_net $inst Q]
  touch $before
  touch [[$next findITerm SCE] getNet]
  dict lappend chain_after [$next getName] [$inst getName]
  set arrival [expr {[dict exists $release_leaves [$leaf getName]] ? [lindex [dict get $release_leaves [$leaf getName]] 1] : "-"}]
  puts $report "register [$inst getName] on [$leaf getName] (release arrival $arrival ns), scan ahead of [$next getName]"
}

# Chain list with the new registers in place
set chains_in  [open $::env(ECO_CHAINS_IN)]
set rows       {}
set lengths    [dict create]
set lockups    [dict create]
while { [gets $chains_in line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] eq "chain" } {
    dict set lockups [lindex $words 1] [lindex $words 5]
    continue
  }
  lassign $words chain position kind tree name
  if { $kind eq "flop" && [dict exists $chain_after $name] } {
    foreach added_name [dict get $chain_after $name] {
      lappend rows [list $chain flop $tree $added_name]
      dict incr lengths $chain
    }
  }
  if { $kind eq "flop" && [lsearch -exact $eco_removed_registers [string map {\\ ""} $name]] >= 0 } {
    continue
  }
  lappend rows [list $chain $kind $tree $name]
  if { $kind eq "flop" } {
    dict incr lengths $chain
  }
}
close $chains_in
set chains_out [open $::env(ECO_CHAINS_OUT) w]
puts $chains_out "# chain  position  kind  tree  instance"
foreach chain [lsort -integer [dict keys $lengths]] {
  puts $chains_out "chain $chain  length [dict get $lengths $chain]  lockups [dict get $lockups $chain]"
  set position 0
  foreach row $rows {
    lassign $row row_chain kind tree name
    if { $row_chain == $chain } {
      puts $chains_out "$chain  $position  $kind  $tree  $name"
      incr position
    }
  }
}
close $chains_out

# -----------------------------------------------------------------------------
# Repair on the sign-off constraints
# -----------------------------------------------------------------------------

# Paths into the changed registers. Port paths are left to sign-off, whose
# port budgets this session does not hold.
set endpoint_pins {}
foreach pin $endpoints {
  if { ![string match */CLK $pin] } {
    lappend endpoint_pins [get_pins $pin]
  }
}
proc report_changed { title } {
  global endpoint_pins
  puts "eco: $title"
  report_checks -to $endpoint_pins -path_delay max -format end -group_path_count 3
  report_checks -to $endpoint_pins -path_delay min -format end -group_path_count 3
  report_checks -to $endpoint_pins -path_delay max -fields {slew cap fanout}
}

# Repair may change only the ECO's own cells and the nets that reach them,
# so that cells and trees off the changed cones stay as they are
proc protect { flag } {
  global block added own_nets slew_nets
  foreach inst [added_insts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
        dict set own_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set slew_drivers [dict create]
  foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set slew_drivers [[$iterm getInst] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set own [expr {[dict exists $added [$inst getName]] || [dict exists $slew_drivers [$inst getName]]}]
    if { !$flag || !$own || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    if { !$flag || (![dict exists $own_nets [$net getName]] && ![dict exists $slew_nets [$net getName]]) } {
      $net setDoNotTouch $flag
    }
  }
}

# A net that the router took round the ECO's cells can break its slew limit.
# Such a net may then be buffered too, and its driver resized, which may
# move that driver within its row. Sign-off's extraction read slews up to 3 %
# above this one, so a signal net counts from the stage's margin below the
# limit, unless it was that close already in the release layout.
set slew_nets [dict create]
proc slew_misses { } {
  global slew_nets near_limit
  set limit  [sta::max_slew_check_limit]
  set margin [expr {$limit * (1.0 - $::env(ECO_FINAL_MARGIN) / 100.0)}]
  set slew_nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $margin } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    set name    [get_full_name $net]
    set db_net  [sta::sta_to_db_net $net]
    set changed [expr {![dict exists $near_limit [$db_net getName]]}]
    if { [$db_net getSigType] eq "SIGNAL" && ($slew > $limit || $changed) } {
      if { ![dict exists $slew_nets [$db_net getName]] || $slew > [dict get $slew_nets [$db_net getName]] } {
        dict set slew_nets [$db_net getName] $slew
      }
    }
  }
  return [dict size $slew_nets]
}

# Slew and capacitance first, then setup with a margin for the wires to
# come, then hold with a small margin for the difference between this
# extraction and sign-off's. A net still over the final slew margin after
# that gets the next size of its driver, which repair can leave alone when
# the net is over the margin but under the limit. Cells that the repair
# added, resized or moved are legalized with every other cell locked, join
# the ECO's own, and the nets with li1 under them are routed again.
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
set hold_cells [dict create]
proc repair_changed { resize } {
  global block added original report slew_nets hold_cells
  protect 1
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN)
  set before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
  }
  repair_timing -hold -skip_last_gasp -hold_margin $::env(ECO_HOLD_MARGIN)
  foreach inst [$block getInsts] {
    if { ![dict exists $before_hold [$inst getName]] } {
      dict set hold_cells [$inst getName] 1
    }
  }
  protect 0
  set resize_nets {}
  if { $resize } {
    slew_misses
    set resize_nets [dict keys $slew_nets]
  }
  foreach name $resize_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
        continue
      }
      set master [[$inst getMaster] getName]
      set larger [next_size $master]
      if { $larger eq "" } {
        puts "eco: [$inst getName] $master drives $name and is the largest of its kind"
        continue
      }
      $inst swapMaster [find_master $larger]
      puts "eco: [$inst getName] $master -> $larger for the slew of $name"
    }
  }
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $added $name] } {
      continue
    }
    if { ![dict exists $original $name] || [dict get $original $name] ne [[$inst getMaster] getName] } {
      lappend repaired $inst
      dict set added $name 1
      puts $report "repair $name [[$inst getMaster] getName]"
    }
  }
  set status [dict create]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    dict set before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
    if { ![dict exists $added [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $status $name] && [dict get $status $name] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    } elseif { ![$inst isFixed] } {
      $inst setPlacementStatus PLACED
    }
  }
  set changed $repaired
  foreach inst [added_insts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] ne "[$inst getLocation] [[$inst getMaster] getName]" } {
      lappend changed $inst
    }
  }
  set changed [lsort -unique $changed]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  puts "eco: [clear_under $changed] nets with li1 under [llength $changed] repaired or moved cells lose their wires"
  return [llength $repaired]
}

# Nets touched since the last route lose their wires and are routed again.
# Every net routed joins the ECO's list of rerouted nets.
set rerouted [dict create]
estimate_parasitics -placement
report_changed "placed, before repair"
puts "eco: repair on placement changed [repair_changed 0] cells"
report_changed "placed, after repair"

source $::env(FLOW_SCRIPTS)/pre_grt_hook.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_touched placed $::env(ECO_REPORTS)

# With ECO_FILLED_EXTRACTION set, the wires are extracted with the fill
# cells in place, as at the end and at sign-off. A rerouted net read 0.3 ps
# over the final slew margin only once the fill was in.
set filled [expr {[info exists ::env(ECO_FILLED_EXTRACTION)] && $::env(ECO_FILLED_EXTRACTION) eq "1"}]
proc extract_routed { } {
  global filled
  if { $filled } {
    filler_placement $::env(FILL_CELLS)
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
extract_routed
report_changed "routed"

# Further repair on the extracted wires, where a slew limit is broken or a
# changed path misses
proc changed_misses { } {
  global endpoint_pins
  set misses [slew_misses]
  if { [sta::max_slew_check_slack] < 0 } {
    incr misses
  }
  foreach pin $endpoint_pins {
    if { [get_property $pin slack_max] < 0 || [get_property $pin slack_min] < 0 } {
      incr misses
    }
  }
  return $misses
}

# The new wires of a pass are known only once routed and extracted, so up to
# four passes are made, or ECO_REPAIR_PASSES. Each pass routes again the nets
# with li1 under the cells it changed, so it can bring a neighbour near the
# slew limit: the FIFO and recovery ECO changed 180, 12, 7 and 6 cells in four
# passes and left two nets within the final margin.
set repair_passes [expr {[info exists ::env(ECO_REPAIR_PASSES)] && $::env(ECO_REPAIR_PASSES) ne "" ? $::env(ECO_REPAIR_PASSES) : 4}]
for { set pass 1 } { $pass <= $repair_passes && [changed_misses] > 0 } { incr pass } {
  if { $filled } {
    remove_fillers
  }
  global_route -start_incremental
  puts "eco: repair $pass on extracted wires changed [repair_changed 1] cells"
  route_touched repair$pass $::env(ECO_REPORTS)
  extract_routed
  report_changed "routed after repair $pass"
}
if { $filled } {
  remove_fillers
}
puts "eco: [dict size $rerouted] nets routed, [expr {[dict size $added] - [llength $eco_gates] - [llength $new_registers]}] cells added by repair"

if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log

# The router's last report must be empty, and every pin of a routed net
# reached
set violations [route_violations $::env(ECO_REPORTS)/route_drc.rpt]
set open {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    lappend open {*}[open_pins [list $net]]
  }
}
puts "eco: router's last report lists $violations violations, [llength $open] pins of [dict size $rerouted] routed nets not reached"
foreach pin [lrange $open 0 19] {
  puts "eco: not reached $pin"
}
if { $violations > 0 || [llength $open] > 0 } {
  error "eco: routing is not clean"
}

# Nets whose pins the ECO left as they were, against the release layout
set detour_net ""
set detour     1.0
set longer     0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $release_nets $name] || [$net getWire] eq "NULL" } {
    continue
  }
  lassign [dict get $release_nets $name] length pins
  if { $pins ne [net_pins $net] || $length < 20000 } {
    continue
  }
  set ratio [expr {[[$net getWire] getLength] / double($length)}]
  if { $ratio > 1.0 } {
    incr longer
  }
  if { $ratio > $detour } {
    set detour     $ratio
    set detour_net $name
  }
}
puts [format "eco: %d nets with unchanged pins came back longer, at most %.2f times (%s)" $longer $detour $detour_net]

# Hold cells that repair added and kept
set kept 0
foreach name [lsort [dict keys $hold_cells]] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  incr kept
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [[pin_net $inst X] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "eco: hold cell %s %s at %.1f %.1f ahead of %s" $name [[$inst getMaster] getName] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $loads " "]]
}
puts "eco: $kept hold cells added"

filler_placement $::env(FILL_CELLS)
global_connect
close $report

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db $::env(ECO_OUTPUT_ODB)
write_def $::env(ECO_DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match "CORE_*" [$master getType]] && [$master getType] ne "CORE" } {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(ECO_NETLIST) -remove_cells $physical

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -max_capacitance -violators
report_changed "final"
# Leaves whose registers changed, against the release layout
set final_leaves [leaf_timing]
set latest_before [dict create]
set latest_after  [dict create]
foreach {leaves latest} [list $release_leaves latest_before $final_leaves latest_after] {
  dict for {name figures} $leaves {
    set root [regsub {^clknet_leaf_\d+_} $name ""]
    if { ![dict exists [set $latest] $root] || [lindex $figures 1] > [dict get [set $latest] $root] } {
      dict set $latest $root [lindex $figures 1]
    }
  }
}
puts "eco: leaf registers_before registers_after arrival_before_ns arrival_after_ns"
dict for {name figures} $final_leaves {
  lassign $figures sinks arrival
  lassign [expr {[dict exists $release_leaves $name] ? [dict get $release_leaves $name] : {0 0}}] old_sinks old_arrival
  if { $sinks != $old_sinks } {
    puts [format "eco: leaf %s %d %d %.3f %.3f" $name $old_sinks $sinks $old_arrival $arrival]
  }
}
dict for {root latest} $latest_after {
  puts [format "eco: tree %s latest leaf arrival %.3f ns, release %.3f ns" $root $latest \
          [expr {[dict exists $latest_before $root] ? [dict get $latest_before $root] : 0}]]
}
set slew_left [slew_misses]
puts "eco: $slew_left nets newly within [set ::env(ECO_FINAL_MARGIN)] % of the slew limit or over it"
dict for {name slew} $slew_nets {
  puts [format "eco: slew %.3f ns on %s" $slew $name]
}
report_worst_slack -max
report_worst_slack -min
set failing 0
foreach pin $endpoint_pins {
  if { [get_property $pin slack_max] < 0 || [get_property $pin slack_min] < 0 } {
    incr failing
  }
}
if { $failing > 0 } {
  error "eco: a changed path still misses"
}
if { $slew_left > 0 } {
  error "eco: nets over the final slew margin are left"
}
