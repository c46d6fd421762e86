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

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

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

# Names as the database holds them, with escaped brackets
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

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

proc touch { net } {
  global touched_nets
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set touched_nets [$net getName] 1
  }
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
  foreach output $outputs {
    lassign $output pin net_name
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
# every cell has a place and three passes have refined it.
proc centre_of { inst placed { widest 24 } } {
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

# Every cell but the new ones is locked while they are legalized
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if { ![dict exists $added [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
set planned [dict create]
foreach inst [added_insts] {
  dict set planned [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $status $name] && [dict get $status $name] ne "NONE" && ![dict exists $added $name] } {
    $inst setPlacementStatus [dict get $status $name]
  }
}
set moved_far 0
foreach inst [added_insts] {
  lassign [dict get $planned [$inst getName]] px py
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
  if { $distance > 20 } {
    incr moved_far
  }
  puts $report [format "place %s %s at %.2f %.2f, %.1f um from its start" [$inst getName] \
                  [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $distance]
}
puts "eco: [dict size $added] cells placed, $moved_far of them over 20 um from their start"

# -----------------------------------------------------------------------------
# Clock and scan of new registers
# -----------------------------------------------------------------------------

# Nearest leaf of the same tree, by the builder's names, that drives fewer
# registers than the builder's limit
proc nearest_leaf { inst tree_net } {
  global block
  set root [regsub {^clknet_leaf_\d+_} [$tree_net getName] ""]
  lassign [$inst getLocation] x y
  set best $tree_net
  set best_distance ""
  foreach net [$block getNets] {
    if { ![string match "clknet_leaf_*_$root" [$net getName]] } {
      continue
    }
    if { [llength [$net getITerms]] > $::env(ECO_LEAF_SINKS) } {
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
  puts $report "register [$inst getName] on [$leaf getName], scan ahead of [$next getName]"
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
      dict set slew_nets [$db_net getName] 1
    }
  }
  return [dict size $slew_nets]
}

# Slew and capacitance first, then setup with a margin for the wires to
# come, then hold with a small margin for the difference between this
# extraction and sign-off's. Cells that the repair added or resized are
# legalized with every other cell locked, and join the ECO's own.
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}
proc repair_changed { } {
  global block added original report
  protect 1
  repair_design -slew_margin $::env(ECO_REPAIR_MARGIN) -cap_margin $::env(ECO_REPAIR_MARGIN)
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -skip_last_gasp -hold_margin $::env(ECO_HOLD_MARGIN)
  protect 0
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
  foreach inst $repaired {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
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
  return [llength $repaired]
}

# Nets touched since the last route lose their wires and are routed again.
# Every net routed joins the ECO's list of rerouted nets.
set rerouted [dict create]
proc route_touched { } {
  global block touched_nets rerouted report
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    if { ![dict exists $rerouted $name] } {
      puts $report "route $name"
    }
    dict set rerouted $name 1
  }
  set touched_nets [dict create]
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
}

estimate_parasitics -placement
report_changed "placed, before repair"
puts "eco: repair on placement changed [repair_changed] cells"
report_changed "placed, after repair"

source $::env(FLOW_SCRIPTS)/pre_grt_hook.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_touched
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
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
# four passes are made
for { set pass 1 } { $pass <= 4 && [changed_misses] > 0 } { incr pass } {
  global_route -start_incremental
  puts "eco: repair $pass on extracted wires changed [repair_changed] cells"
  route_touched
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_changed "routed after repair $pass"
}
puts "eco: [dict size $rerouted] nets routed, [expr {[dict size $added] - [llength $eco_gates] - [llength $new_registers]}] cells added by repair"

if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/antennas.log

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
puts "eco: [slew_misses] nets newly within [set ::env(ECO_FINAL_MARGIN)] % of the slew limit or over it"
set failing 0
foreach pin $endpoint_pins {
  if { [get_property $pin slack_max] < 0 || [get_property $pin slack_min] < 0 } {
    incr failing
  }
}
# Nets left over the margin go to the finishing step, which resizes their
# drivers
if { $failing > 0 } {
  error "eco: a changed path still misses"
}
