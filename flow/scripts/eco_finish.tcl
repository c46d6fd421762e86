# =============================================================================
# eco_finish.tcl - Last slew fixes after the functional ECO
# =============================================================================

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {layer ohms} $::env(ECO_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set block [ord::get_db_block]
set limit [sta::max_slew_check_limit]
set threshold [expr {$limit * (1.0 - $::env(ECO_FINAL_MARGIN) / 100.0)}]

# Next drive strength of the same function, by the library's naming
proc next_size { master } {
  if { ![regexp {^(.*_)([0-9]+)$} $master -> stem strength] } {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${stem}*] {
    set name [get_name $cell]
    if { ![regexp "^${stem}(\[0-9\]+)\$" $name -> size] || $size <= $strength } {
      continue
    }
    if { $best eq "" || $size < $best_size } {
      set best      $name
      set best_size $size
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Drivers of nets over the margin
# -----------------------------------------------------------------------------

# A net that the incremental router took round the ECO's cells, whose driver
# repair left alone, gets the next size of that driver
set drivers [dict create]
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew <= $threshold } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [[sta::sta_to_db_net $net] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] } {
      dict set drivers [$inst getName] [format %.3f $slew]
    }
  }
}
puts "eco_finish: [dict size $drivers] drivers of nets over [format %.3f $threshold] ns"

remove_fillers
global_route -start_incremental
set resized {}
dict for {name slew} $drivers {
  set inst   [$block findInst $name]
  set master [[$inst getMaster] getName]
  set larger [next_size $master]
  if { $larger eq "" } {
    puts "eco_finish: $name $master is the largest of its kind ($slew ns)"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $larger]
  lappend resized $inst
  puts "eco_finish: $name $master -> $larger ($slew ns)"
}

# Legalize the resized cells with every other cell locked
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if { [lsearch -exact $resized $inst] < 0 && [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [dict get $status [$inst getName]] eq "PLACED" } {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/finish_route_drc.rpt -verbose 1
if { [check_antennas] > 0 } {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/finish_route_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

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
report_worst_slack -max
report_worst_slack -min
set slew_slack [sta::max_slew_check_slack]
puts [format "eco_finish: worst slew slack %.4f ns" $slew_slack]
if { $slew_slack < 0 } {
  error "eco_finish: slew limit still broken"
}
