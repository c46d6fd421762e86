# =============================================================================
# setup_census.tcl - Setup slack, slew and load of every gate
# =============================================================================

# Run by openroad on the routed DEF at the slow corner, one session per mode
# (make power-census sets CENSUS_DEF, CENSUS_SPEF, CENSUS_MODE and
# CENSUS_OUTPUT).
# CENSUS_OUTPUT gets a line for each output pin of a cell that is neither a
# register, clock gate, macro nor fill, for scripts/setup_census.py to
# estimate smaller sizes from. CENSUS_RESIZE names the resizes that it lists,
# which are made here and read again, and those that keep the margins are
# written to CENSUS_KEPT. The exit status is 1 on a missing input, a pin
# without a slew or a listed cell not found.

set def_file  $::env(CENSUS_DEF)
set spef_file $::env(CENSUS_SPEF)
set mode      $::env(CENSUS_MODE)
set output    [expr {[info exists ::env(CENSUS_OUTPUT)] ? $::env(CENSUS_OUTPUT) : ""}]
set resize    [expr {[info exists ::env(CENSUS_RESIZE)] ? $::env(CENSUS_RESIZE) : ""}]
set corner    ss_100C_1v60

foreach file [list $def_file $spef_file constraints/frer_$mode.sdc {*}$resize] {
  if {![file readable $file]} {
    puts "setup_census: FAIL, $file not readable"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Layout, libraries, parasitics and constraints
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set start    [clock seconds]

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_kit/lef/$sram.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have a typical view only. The SDC derates them by 10 % and the
# cells and wires by 5 %.
foreach sram $srams {
  read_liberty $sram_kit/lib/${sram}_TT_1p8V_25C.lib
}
read_def $def_file

# The port budgets are taken against the mean clock arrival of the routed
# tree when the SDC is read, so the parasitics come first
read_spef $spef_file
set ::clock_tree_built 1
read_sdc constraints/frer_$mode.sdc
set_propagated_clock [all_clocks]
puts [format "setup_census: %s, %s, %s, read in %d s" $mode $corner $spef_file [expr {[clock seconds] - $start}]]

# -----------------------------------------------------------------------------
# Worst setup paths
# -----------------------------------------------------------------------------

set worst [sta::worst_slack -max]
puts [format "setup_census: worst setup slack %.4f ns" $worst]
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 4

# -----------------------------------------------------------------------------
# Gates
# -----------------------------------------------------------------------------

proc number {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.5f $value]
}

if {$output ne ""} {
  set skip {__(fill|tapvpwrvgnd|decap|diode)_\d+$|^sky130_sram_|__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dl[xr]|s?dlclkp)[a-z]*_\d+$}
  set scene  [sta::cmd_scene]
  set handle [open $output w]
  puts $handle "# mode $mode corner $corner worst_setup_slack_ns [format %.6f $worst]"
  puts $handle "instance\tmaster\tpin\tslack_ns\tslew_ns\tload_slew_ns\tcap_ff\tfanout\tinputs_slew_ns:cap_ff:driver"
  set count 0
  foreach inst [sta::network_leaf_instances] {
    set master [get_property $inst ref_name]
    if {[regexp $skip $master]} continue
    # Per input: slew, the capacitance of its net and the cell driving it
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
      set net [get_nets -quiet -of_objects $pin]
      set cap 0
      set driver -
      if {$net ni {"" NULL}} {
        set cap [format %.3f [expr {[$net capacitance $scene max] * 1e15}]]
        set source [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $source] == 1} {
          set driver [get_full_name [get_cells -of_objects $source]]
        }
      }
      lappend inputs "[get_property $pin lib_pin_name]=[number [get_property $pin slew_max]]:$cap:$driver"
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      # An output that drives nothing has no net, or a net of its own alone
      set net [get_nets -quiet -of_objects $pin]
      if {$net in {"" NULL}} {
        puts $handle [join [list [get_full_name $inst] $master [get_property $pin lib_pin_name] - - - 0 0 [join $inputs " "]] "\t"]
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "setup_census: FAIL, [get_full_name $pin] has no slew"
        exit 1
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
      set load_slew $slew
      foreach load $loads {
        set value [get_property $load slew_max]
        if {[string is double -strict $value] && $value > $load_slew} {
          set load_slew $value
        }
      }
      set fanout [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net]]}]
      set cap [expr {[$net capacitance $scene max] * 1e15}]
      puts $handle [join [list [get_full_name $inst] $master [get_property $pin lib_pin_name] \
        [number [get_property $pin slack_max]] [number $slew] [number $load_slew] [format %.3f $cap] \
        $fanout [join $inputs " "]] "\t"]
      incr count
    }
  }
  close $handle
  puts [format "setup_census: %d output pins written to %s in %d s" $count $output [expr {[clock seconds] - $start}]]
}

# -----------------------------------------------------------------------------
# Resizes
# -----------------------------------------------------------------------------

# Worst slack and slew at a cell's outputs and their loads
proc output_state {cell} {
  set slack 1e30
  set slew  0.0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value] && $value < $slack} {
      set slack $value
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    foreach load [list $pin {*}[get_pins -quiet -of_objects $net -filter "direction==input"]] {
      set value [get_property $load slew_max]
      if {[string is double -strict $value] && $value > $slew} {
        set slew $value
      }
    }
  }
  return [list $slack $slew]
}

proc report_state {step label} {
  set worst_slew 0.0
  set over_margin 0
  set over_limit  0
  dict for {name entry} $::active {
    lassign [output_state [lindex $entry 0]] slack slew
    set worst_slew [expr {max($worst_slew, $slew)}]
    incr over_margin [expr {$slew > $::slew_margin}]
    incr over_limit  [expr {$slew > $::slew_limit}]
  }
  puts [format "setup_census: %s, %s, %d cells resized: worst setup slack %.4f ns, %d slew and %d capacitance violations in the design, resized outputs and loads up to %.4f ns, %d over %.3f ns, %d over %.3f ns" \
    $step $label [dict size $::active] [sta::worst_slack -max] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] $worst_slew $over_margin $::slew_margin $over_limit $::slew_limit]
}

if {$resize ne ""} {
  # The SDC holds the whole design to 0.5 ns, and a resize keeps 15 % of it
  # and 0.2 ns of setup slack
  set slew_limit   0.5
  set slew_margin  [expr {0.85 * $slew_limit}]
  set slack_margin 0.2
  set kept_file    $::env(CENSUS_KEPT)

  set steps [dict create]
  set handle [open $resize]
  while {[gets $handle line] >= 0} {
    if {[string match "instance*" $line]} continue
    lassign [split $line "\t"] name master size step
    dict lappend steps $step [list $name $master $size]
  }
  close $handle
  puts [format "setup_census: before resizing, worst setup slack %.4f ns, %d slew and %d capacitance violations" \
    [sta::worst_slack -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  set active [dict create]
  foreach step [dict keys $steps] {
    foreach entry [dict get $steps $step] {
      lassign $entry name master size
      set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {$cell eq "" || [get_property $cell ref_name] ne $master} {
        puts "setup_census: FAIL, $name ($master) not found for resizing"
        exit 1
      }
      replace_cell $cell [get_lib_cells */$size]
      dict set active $name [list $cell $master $size $step]
    }
    report_state $step "all resized"

    # The per-cell estimate does not see several resized cells on one path,
    # so a resized cell whose output falls under the slack margin or whose
    # output or loads pass the slew margin goes back to its master, round by
    # round until none does
    set round 0
    while {1} {
      set back {}
      dict for {name entry} $active {
        lassign [output_state [lindex $entry 0]] slack slew
        if {$slack < $slack_margin || $slew > $slew_margin} {
          lappend back $name
        }
      }
      if {![llength $back]} break
      foreach name $back {
        lassign [dict get $active $name] cell master
        replace_cell $cell [get_lib_cells */$master]
        dict unset active $name
      }
      incr round
      puts "setup_census: $step, round $round, [llength $back] cells back to their master"
    }
    report_state $step "after $round rounds"
  }

  set handle [open $kept_file w]
  puts $handle "instance\tmaster\tsize\tstep"
  dict for {name entry} $active {
    lassign $entry cell master size step
    puts $handle "$name\t$master\t$size\t$step"
  }
  close $handle
  report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 4
}
puts [format "setup_census: done in %d s" [expr {[clock seconds] - $start}]]
exit 0
