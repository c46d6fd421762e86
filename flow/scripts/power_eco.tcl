# =============================================================================
# power_eco.tcl - Hold cell removal and downsizing on the routed database
# =============================================================================

# -----------------------------------------------------------------------------
# Design, scenes and constraints
# -----------------------------------------------------------------------------

foreach library [concat $::env(POWER_SLOW_LIBS) $::env(POWER_TYPICAL_LIBS) $::env(POWER_FAST_LIBS)] {
  read_liberty $library
}
read_db $::env(POWER_INPUT_ODB)

set ::clock_tree_built 1
read_sdc -mode func  $::env(POWER_FUNC_SDC)
read_sdc -mode shift $::env(POWER_SHIFT_SDC)
set scenes {func_ss func_tt func_ff shift_ss shift_tt shift_ff}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $::env(POWER_SLOW_LIBS)
  define_scene ${mode}_tt -mode $mode -liberty $::env(POWER_TYPICAL_LIBS)
  define_scene ${mode}_ff -mode $mode -liberty $::env(POWER_FAST_LIBS)
}

# The specification's 5 % OCV, and 10 % on the SRAMs, whose views are
# typical only
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_*]
}

source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/route_check.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(POWER_TRIAL_HOOK)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(POWER_REPORTS)/changes.txt w]
set setup_margin $::env(POWER_SETUP_MARGIN)
set hold_margins [dict create]
foreach mode {func shift} {
  foreach {corner margin} [list ss $::env(POWER_HOLD_MARGIN_SLOW) tt $::env(POWER_HOLD_MARGIN_TYPICAL) \
                             ff $::env(POWER_HOLD_MARGIN_FAST)] {
    dict set hold_margins ${mode}_$corner $margin
  }
}
set slew_limit [expr {$::env(POWER_SLEW_LIMIT) * (1.0 - $::env(POWER_FINAL_MARGIN) / 100.0)}]

# The router's own extraction read up to 10 % more capacitance on signal
# nets and less on the clock trunks than sign-off's, and the worst setup
# slack 0.2 ns low. The stage therefore extracts as sign-off does, with
# OpenRCX on a DEF of the database, one process per corner.
proc extract_scenes { } {
  set folder $::env(POWER_REPORTS)
  write_def $folder/extract.def
  set jobs {}
  foreach {corner rules} [list ss $::env(POWER_SLOW_RULES) tt $::env(POWER_TYPICAL_RULES) ff $::env(POWER_FAST_RULES)] {
    lappend jobs "HANDOFF_RULES=$rules HANDOFF_SPEF=$folder/$corner.spef openroad -no_init -no_splash -exit\
                  $::env(FLOW_SCRIPTS)/handoff_spef.tcl > $folder/extract_$corner.log 2>&1 & pids=\"\$pids \$!\";"
  }
  set ::env(HANDOFF_DEF)      $folder/extract.def
  set ::env(HANDOFF_LEFS)     $::env(POWER_LEFS)
  set ::env(HANDOFF_CUT_OHMS) $::env(POWER_CUT_OHMS)
  exec sh -c "status=0; [join $jobs { }] for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
  foreach corner {ss tt ff} {
    foreach mode {func shift} {
      read_spef -corner ${mode}_$corner $folder/$corner.spef
    }
  }
  file delete $folder/extract.def
}
extract_scenes

# -----------------------------------------------------------------------------
# Timing queries
# -----------------------------------------------------------------------------

# Worst slack of each scene, setup or hold
proc worst_slack { scene kind } {
  set worst ""
  foreach end [sta::find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -scenes $scene] {
    set slack [expr {[$end slack] * 1e9}]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc worst_all { } {
  global scenes
  set result [dict create]
  foreach scene $scenes {
    dict set result $scene [list [worst_slack $scene max] [worst_slack $scene min]]
  }
  return $result
}

# Worst hold path of each scene through a cell's output, with the cell's
# own delay on it, the endpoint and the other hold cells on the path
proc hold_through { inst } {
  global scenes hold_names
  set result [dict create]
  set name [get_name $inst]
  foreach scene $scenes {
    set ends [sta::find_timing_paths -through [get_pins $name/X] -path_delay min \
                -group_path_count 1 -endpoint_path_count 1 -scenes $scene]
    set worst ""
    foreach end $ends {
      if { $worst eq "" || [$end slack] < [$worst slack] } {
        set worst $end
      }
    }
    if { $worst eq "" } {
      continue
    }
    set delay  0.0
    set input  ""
    set others {}
    foreach point [$worst points] {
      set pin [get_full_name [$point pin]]
      set cell [file dirname $pin]
      if { $pin eq "$name/A" } {
        set input [$point arrival]
      } elseif { $pin eq "$name/X" && $input ne "" } {
        set delay [expr {([$point arrival] - $input) * 1e9}]
      } elseif { [dict exists $hold_names $cell] && $cell ne $name && [file tail $pin] eq "X" } {
        lappend others $cell
      }
    }
    dict set result $scene [list [expr {[$worst slack] * 1e9}] $delay [get_full_name [$worst pin]] $others]
  }
  return $result
}

# Worst slew over every pin of the nets that a cell drives, where the far
# loads, such as an SRAM's data pins, see the slowest edge
proc driven_slew { name } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      set slew [get_property $load slew_max]
      if { $slew ne "" && $slew ne "INF" && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

# Estimated worst slew of the net that a hold cell's removal leaves: the
# driver's slew grown with the load of both nets, and at least the slew that
# the far loads saw through the hold cell
proc merged_slew { name } {
  set input  [get_nets -quiet -of_objects [get_pins $name/A]]
  set output [get_nets -quiet -of_objects [get_pins $name/X]]
  set driver [get_pins -quiet -of_objects $input -filter "direction==output"]
  if { $input eq "" || $output eq "" || $driver eq "" } {
    return 1e3
  }
  set scene [sta::cmd_scene]
  set load_in  [$input capacitance $scene max]
  set load_out [$output capacitance $scene max]
  if { $load_in <= 0.0 } {
    return 1e3
  }
  set grown [expr {[driven_slew [plain [file dirname [get_full_name $driver]]]] * ($load_in + $load_out) / $load_in}]
  return [expr {max($grown, [driven_slew $name])}]
}

# Least slack over the scenes once the cell's delay is gone, less the
# scene's margin and the guard band of the trials
proc bypassed { through } {
  global hold_margins guard
  set least ""
  dict for {scene figures} $through {
    lassign $figures slack delay
    set left [expr {$slack - $delay - [dict get $hold_margins $scene] - $guard}]
    if { $least eq "" || $left < $least } {
      set least $left
    }
  }
  return $least
}

# -----------------------------------------------------------------------------
# Cells that stay as they are
# -----------------------------------------------------------------------------

# Registers, clock gates, lockup latches, macros and every cell on a clock
# net keep their masters, so that the trees' loads and arrivals stay. Cells
# on a port's net keep theirs, so that port budgets stay and no port meets
# logic without a buffer; a hold cell can stand as a port's only buffer.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set port_nets [$net getName] 1
  }
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] || [$master isBlock] || [$inst isDoNotTouch] } {
    dict set fixed_cells [$inst getName] register
    continue
  }
  if { [string match "input*" [$inst getName]] || [string match "output*" [$inst getName]] } {
    dict set fixed_cells [$inst getName] port
    continue
  }
  # A smaller antenna repeater has less gate area on the long net it cures
  if { [string match "antbuf*" [$inst getName]] || [string match "*__diode_*" [$master getName]] } {
    dict set fixed_cells [$inst getName] antenna
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" } {
      dict set fixed_cells [$inst getName] clock
      break
    }
    if { [dict exists $port_nets [$net getName]] } {
      dict set fixed_cells [$inst getName] port
      break
    }
  }
}

# The reset distribution keeps its masters as the clock trees do, since
# removal at the fast corner rests on its skew: every cell between a
# register's output and an asynchronous reset or set pin, the buffers that
# the reset placement builds included
set reset_front {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend reset_front [$iterm getNet]
    }
  }
}
set reset_cells [dict create]
set reset_seen  [dict create]
while { [llength $reset_front] > 0 } {
  set net [lindex $reset_front end]
  set reset_front [lrange $reset_front 0 end-1]
  if { [dict exists $reset_seen [$net getName]] } {
    continue
  }
  dict set reset_seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    dict set reset_cells [$inst getName] 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial] } {
        lappend reset_front [$input getNet]
      }
    }
  }
}
foreach name [dict keys $reset_cells] {
  if { ![dict exists $fixed_cells $name] } {
    dict set fixed_cells $name reset
  }
}
puts "eco: [dict size $reset_cells] cells of the reset distribution on [dict size $reset_seen] nets keep their masters"

# Hold cells, by the name that hold repair gives and by delay cell
set hold_names [dict create]
set hold_held  [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![string match "hold*" $name] && ![regexp {__(dlygate|clkdlybuf|dlymetal)} $master] } {
    continue
  }
  if { [dict exists $fixed_cells $name] } {
    dict set hold_held $name [dict get $fixed_cells $name]
  } else {
    dict set hold_names $name $master
  }
}
puts "eco: [dict size $fixed_cells] cells keep their masters, [dict size $hold_names] hold cells free,\
      [dict size $hold_held] held by rule"

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Timing before the change
# -----------------------------------------------------------------------------

set start [worst_all]
dict for {scene figures} $start {
  puts [format "eco: start %-8s setup %.3f hold %.3f ns" $scene {*}$figures]
}

# A measuring run writes the worst endpoints of every scene and ends, for
# the margins against sign-off's reports of the same layout
if { [info exists ::env(POWER_MEASURE)] && $::env(POWER_MEASURE) ne "" } {
  set table [open $::env(POWER_MEASURE) w]
  puts $table "scene\tkind\tslack_ns\tendpoint"
  foreach scene $scenes {
    foreach kind {max min} {
      foreach end [sta::find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 -scenes $scene] {
        puts $table [format "%s\t%s\t%.4f\t%s" $scene $kind [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
      }
    }
  }
  close $table
  exit 0
}

# Floors that no change may cross: the margins, or the start where that is
# already lower. The trials time the changed nets without wires, so they keep
# a guard band above the floors that the routed layout must meet.
set guard $::env(POWER_ROUTE_GUARD)
set final_floors [dict create]
set floors       [dict create]
dict for {scene figures} $start {
  lassign $figures setup hold
  set hold_margin [dict get $hold_margins $scene]
  dict set final_floors $scene [list [expr {min($setup, $setup_margin)}] [expr {min($hold, $hold_margin)}]]
  dict set floors $scene [list [expr {min($setup, $setup_margin + $guard)}] [expr {min($hold, $hold_margin + $guard)}]]
}
set start_slew     [sta::max_slew_check_slack]
set start_capacity [sta::max_capacitance_check_slack]

set table [open $::env(POWER_REPORTS)/hold_start.tsv w]
puts $table "cell\tmaster\tscene\tslack_ns\tdelay_ns\tendpoint\tother_hold_cells"
set hold_start [dict create]
foreach name [lsort [dict keys $hold_names]] {
  set through [hold_through [get_cells $name]]
  dict set hold_start $name $through
  dict for {scene figures} $through {
    lassign $figures slack delay endpoint others
    puts $table [format "%s\t%s\t%s\t%.4f\t%.4f\t%s\t%s" $name [dict get $hold_names $name] $scene $slack $delay \
                   $endpoint [join $others ,]]
  }
}
close $table

# -----------------------------------------------------------------------------
# Trials
# -----------------------------------------------------------------------------

# A change stands if no scene's worst setup or hold slack falls under its
# floor and no slew or capacitance check gets worse than at the start.
# Returns what failed, or nothing.
proc timing_fails { } {
  global floors start_slew start_capacity
  dict for {scene figures} [worst_all] {
    lassign $figures setup hold
    lassign [dict get $floors $scene] setup_floor hold_floor
    if { $setup < $setup_floor - 1e-4 } {
      return "setup $scene [format %.3f $setup]"
    }
    if { $hold < $hold_floor - 1e-4 } {
      return "hold $scene [format %.3f $hold]"
    }
  }
  if { [sta::max_slew_check_slack] < min(0.0, $start_slew) } {
    return "slew [sta::max_slew_check_slack]"
  }
  if { [sta::max_capacitance_check_slack] < min(0.0, $start_capacity) } {
    return "capacitance [sta::max_capacitance_check_slack]"
  }
  return ""
}

# Names as the timer and the database both spell them
proc plain { name } {
  return [string map {\\ {}} $name]
}

# Cells and nets on the paths that fell under a floor, and on pins over
# their slew or capacitance limit
proc under_floors { } {
  global scenes floors
  set names [dict create]
  foreach scene $scenes {
    lassign [dict get $floors $scene] setup_floor hold_floor
    foreach {kind floor} [list max $setup_floor min $hold_floor] {
      foreach end [sta::find_timing_paths -path_delay $kind -group_path_count 20 -endpoint_path_count 1 \
                     -slack_max [expr {$floor - 1e-4}] -scenes $scene] {
        foreach point [$end points] {
          set pin [$point pin]
          dict set names [plain [file dirname [get_full_name $pin]]] 1
          set net [get_nets -quiet -of_objects $pin]
          if { $net ne "" } {
            dict set names [plain [get_full_name $net]] 1
          }
        }
      }
    }
  }
  foreach pin [limit_violators] {
    dict set names [plain [file dirname [get_full_name $pin]]] 1
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set names [plain [get_full_name $net]] 1
    }
  }
  return $names
}

# Applies a change to each item of a batch in one trial. A batch that breaks
# a floor is taken back. The items on the failing paths are then tried apart
# from the rest, and a batch with none found is halved, down to single
# items. Returns the items that stand.
set trials 0
proc try_batch { items apply check { blame "" } } {
  global trials hold_nets
  if { [llength $items] == 0 } {
    return {}
  }
  incr trials
  eco_trial_open
  foreach item $items {
    {*}$apply $item
  }
  set failed [timing_fails]
  set own [{*}$check $items]
  if { $failed eq "" && [llength $own] == 0 } {
    eco_trial_keep
    return $items
  }
  set suspects $own
  if { $blame ne "" && [llength $items] > 1 && $failed ne "" } {
    set names [under_floors]
    foreach item $items {
      if { [{*}$blame $item $names] && [lsearch -exact $suspects $item] < 0 } {
        lappend suspects $item
      }
    }
  }
  if { $failed ne "" && [llength $suspects] == 0 && [llength $items] > 1 } {
    set names [under_floors]
    puts "eco: no suspect among [dict size $names] names on failing paths: [lrange [dict keys $names] 0 11]"
    set first [lindex $items 0]
    if { [dict exists $hold_nets [lindex $first 0]] } {
      puts "eco: first item [lindex $first 0] nets [lrange [dict get $hold_nets [lindex $first 0]] 0 1]"
    }
  }
  eco_trial_undo
  puts "eco: trial $trials of [llength $items] changes taken back ($failed[expr {[llength $own] ? " [llength $own] own checks" : ""}]),\
        [llength $suspects] suspects"
  if { [llength $items] == 1 } {
    return {}
  }
  if { [llength $suspects] > 0 && [llength $suspects] < [llength $items] } {
    set rest {}
    foreach item $items {
      if { [lsearch -exact $suspects $item] < 0 } {
        lappend rest $item
      }
    }
    return [concat [try_batch $rest $apply $check $blame] [try_batch $suspects $apply $check]]
  }
  set half [expr {[llength $items] / 2}]
  set kept [try_batch [lrange $items 0 [expr {$half - 1}]] $apply $check $blame]
  return [concat $kept [try_batch [lrange $items $half end] $apply $check $blame]]
}

# A cell is suspect if it or any of its nets lies on a failing path, since a
# smaller cell also speeds up its driver's other loads
proc cell_on { item names } {
  set name [lindex $item 0]
  if { [dict exists $names [plain $name]] } {
    return 1
  }
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $names [plain [$net getName]]] } {
      return 1
    }
  }
  return 0
}

proc hold_on { item names } {
  global hold_nets
  lassign [dict get $hold_nets $item] input output
  return [expr {[dict exists $names [plain $input]] || [dict exists $names [plain $output]]}]
}

proc always { items } {
  return {}
}

# -----------------------------------------------------------------------------
# Hold cells
# -----------------------------------------------------------------------------

global_route -start_incremental
set touched_nets [dict create]

# Nets and loads of each hold cell as it stood, to put it back
set hold_nets [dict create]
foreach name [dict keys $hold_names] {
  set inst  [$block findInst $name]
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set hold_nets $name [list [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName] $loads]
}

# A neighbour in a chain may have merged the recorded nets already, so the
# nets are read again as the cell goes
proc remove_hold { name } {
  global block hold_nets
  set inst [$block findInst $name]
  foreach pin {A X} {
    touch [[$inst findITerm $pin] getNet]
  }
  dict set hold_nets $name [lreplace [dict get $hold_nets $name] 0 1 \
                              [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]]
  remove_buffers [get_cells $name]
}

# A load that is itself a removed hold cell of a chain comes back first
proc restore_hold { name } {
  global block original hold_nets removed rejected report hold_names
  if { ![dict exists $removed $name] } {
    return
  }
  dict unset removed $name
  dict set rejected $name [list routed 0.0]
  lassign [dict get $original $name] master location orient
  lassign [dict get $hold_nets $name] input output loads
  set pins {}
  foreach load $loads {
    set cell [string range $load 0 [expr {[string last "/" $load] - 1}]]
    if { [dict exists $removed $cell] } {
      restore_hold $cell
    }
    lappend pins [get_pins $load]
  }
  set x [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
              -buffer_name $name -net_name $output]
  set db_inst [$block findInst [get_name $inst]]
  $db_inst rename $name
  set db_net [[$db_inst findITerm X] getNet]
  if { [$block findNet $output] eq "NULL" } {
    $db_net rename $output
  }
  $db_inst setOrient $orient
  $db_inst setLocation {*}$location
  $db_inst setPlacementStatus PLACED
  if { "[$db_inst getLocation] [$db_inst getOrient]" ne "$location $orient" } {
    error "eco: $name came back at [$db_inst getLocation] [$db_inst getOrient], not at $location $orient"
  }
  foreach pin {A X} {
    touch [[$db_inst findITerm $pin] getNet]
  }
  puts "eco: hold cell $name put back"
  puts $report "restore $name [dict get $hold_names $name]"
}

# A cell goes if its estimate, the worst path's slack less its own delay in
# every scene, stays above the margin. Within a round, no two cells share an
# endpoint or a path, so that their delays do not add up unseen.
set removed  [dict create]
set rejected [dict create]
set slew_kept 0
for { set round 1 } { $round <= 6 } { incr round } {
  set estimates {}
  foreach name [dict keys $hold_names] {
    if { [dict exists $removed $name] || [dict exists $rejected $name] } {
      continue
    }
    set through [hold_through [get_cells $name]]
    set least [bypassed $through]
    if { $least eq "" } {
      set least 1e3
    }
    set slew [merged_slew $name]
    if { $slew > $slew_limit } {
      dict set rejected $name [list slew $slew]
      incr slew_kept
    } elseif { $least >= 0.0 } {
      lappend estimates [list $name $least $through]
    } else {
      dict set rejected $name [list estimate $least]
    }
  }
  set batch {}
  set claimed [dict create]
  foreach entry [lsort -real -decreasing -index 1 $estimates] {
    lassign $entry name least through
    set keys [list $name]
    dict for {scene figures} $through {
      lassign $figures slack delay endpoint others
      lappend keys "end $endpoint" {*}$others
    }
    set free 1
    foreach key $keys {
      if { [dict exists $claimed $key] } {
        set free 0
      }
    }
    if { !$free } {
      continue
    }
    foreach key $keys {
      dict set claimed $key 1
    }
    lappend batch $name
  }
  if { [llength $batch] == 0 } {
    break
  }
  set kept [try_batch $batch remove_hold always hold_on]
  foreach name $kept {
    dict set removed $name [dict get $hold_names $name]
    puts $report "remove $name [dict get $hold_names $name]"
  }
  foreach name $batch {
    if { ![dict exists $removed $name] } {
      dict set rejected $name [list trial [bypassed [hold_through [get_cells $name]]]]
    }
  }
  puts "eco: hold round $round, [llength $batch] tried, [llength $kept] removed"
}
puts "eco: [dict size $removed] hold cells removed, [dict size $rejected] kept ($slew_kept for the estimated slew of the merged net)"

# A kept cell may take a smaller delay cell of the same width or narrower
set delay_steps {
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s15_1
}
proc shorter_delay { master } {
  global delay_steps
  set index [lsearch -exact $delay_steps $master]
  if { $index < 0 || $index == [llength $delay_steps] - 1 } {
    return ""
  }
  set next [lindex $delay_steps [expr {$index + 1}]]
  if { [string range $next 0 24] ne [string range $master 0 24] } {
    return ""
  }
  return $next
}

proc swap_cell { item } {
  lassign $item name master
  replace_cell [get_cells $name] $master
}

# The shorter cell's delay on each path is read in a trial with every kept
# cell swapped at once, and then taken back. A swap whose estimate keeps the
# margin in every scene is then tried, as the removals were.
set swapped [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  set items {}
  foreach name [lsort [dict keys $rejected]] {
    set master [[[$block findInst $name] getMaster] getName]
    set shorter [shorter_delay $master]
    if { $shorter ne "" } {
      lappend items [list $name $shorter]
    }
  }
  set before [dict create]
  foreach item $items {
    lassign $item name
    dict set before $name [hold_through [get_cells $name]]
  }
  set after [dict create]
  eco_trial_open
  foreach item $items {
    swap_cell $item
  }
  foreach item $items {
    lassign $item name
    dict set after $name [hold_through [get_cells $name]]
  }
  eco_trial_undo
  set batch {}
  set claimed [dict create]
  foreach item $items {
    lassign $item name
    set least ""
    set keys [list $name]
    dict for {scene figures} [dict get $before $name] {
      lassign $figures slack delay endpoint others
      lappend keys "end $endpoint" {*}$others
      if { ![dict exists [dict get $after $name] $scene] } {
        continue
      }
      set shorter_delay [lindex [dict get [dict get $after $name] $scene] 1]
      set left [expr {$slack - $delay + $shorter_delay - [dict get $hold_margins $scene] - $guard}]
      if { $least eq "" || $left < $least } {
        set least $left
      }
    }
    if { $least eq "" || $least < 0.0 } {
      continue
    }
    set free 1
    foreach key $keys {
      if { [dict exists $claimed $key] } {
        set free 0
      }
    }
    if { $free } {
      foreach key $keys {
        dict set claimed $key 1
      }
      lappend batch $item
    }
  }
  set kept [try_batch $batch swap_cell always cell_on]
  foreach item $kept {
    lassign $item name master
    dict set swapped $name $master
  }
  puts "eco: delay round $round, [llength $items] kept cells with a shorter cell, [llength $batch] tried,\
        [llength $kept] swapped"
  if { [llength $kept] == 0 } {
    break
  }
}
dict for {name master} $swapped {
  puts $report "shorten $name [lindex [dict get $original $name] 0] $master"
}

# -----------------------------------------------------------------------------
# Downsizing
# -----------------------------------------------------------------------------

proc lib_width { master } {
  return [[[ord::get_db] findMaster $master] getWidth]
}

# The smallest size of the same function and no larger width whose estimated
# delay, slew and load keep the margins. The cell's delay is taken to grow
# with the ratio of drive strengths, which overstates it, since part of a
# delay is the cell's own.
proc smallest_fit { inst } {
  global setup_margin slew_limit
  set name   [get_name $inst]
  set master [get_name [get_property $inst liberty_cell]]
  if { ![regexp {_([0-9]+)$} $master -> strength] || $strength == 0 } {
    return ""
  }
  set outputs {}
  set inputs  {}
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] eq "output" } {
      lappend outputs $pin
    } elseif { [get_property $pin direction] eq "input" } {
      lappend inputs $pin
    }
  }
  if { [llength $outputs] != 1 } {
    return ""
  }
  set output [lindex $outputs 0]
  set slack [get_property $output slack_max]
  set slew  [driven_slew $name]
  if { $slack eq "" || $slack eq "INF" } {
    return ""
  }
  set arrival_out [get_property $output arrival_max]
  set arrival_in  ""
  foreach pin $inputs {
    set arrival [get_property $pin arrival_max]
    if { $arrival ne "" && $arrival ne "INF" && $arrival ne "-INF" &&
         ($arrival_in eq "" || $arrival > $arrival_in) } {
      set arrival_in $arrival
    }
  }
  if { $arrival_in eq "" || $arrival_out eq "" || $arrival_out eq "INF" } {
    return ""
  }
  set delay [expr {max(0.0, $arrival_out - $arrival_in)}]
  set best ""
  foreach candidate [smaller_sizes $master] {
    regexp {_([0-9]+)$} $candidate -> size
    if { $size == 0 || [lib_width $candidate] > [lib_width $master] } {
      continue
    }
    set ratio [expr {double($strength) / $size}]
    if { $slack - $delay * ($ratio - 1.0) < $setup_margin + 0.05 || $slew * $ratio > 0.85 * $slew_limit } {
      break
    }
    set best $candidate
  }
  return $best
}

proc resize_cell { item } {
  lassign $item name master
  replace_cell [get_cells $name] $master
}

# Each resized cell's nets must end under the final slew margin
proc slews_hold { items } {
  global slew_limit
  set failing {}
  foreach item $items {
    if { [driven_slew [lindex $item 0]] > $slew_limit } {
      lappend failing $item
    }
  }
  return $failing
}

set resized [dict create]
for { set round 1 } { $round <= 3 } { incr round } {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $fixed_cells $name] || [dict exists $hold_names $name] || [dict exists $resized $name] } {
      continue
    }
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" || [llength [smaller_sizes [$master getName]]] == 0 } {
      continue
    }
    set smaller [smallest_fit [get_cells $name]]
    if { $smaller ne "" } {
      lappend candidates [list $name $smaller]
    }
  }
  set kept {}
  for { set first 0 } { $first < [llength $candidates] } { incr first 1000 } {
    lappend kept {*}[try_batch [lrange $candidates $first [expr {$first + 999}]] resize_cell slews_hold cell_on]
  }
  foreach item $kept {
    lassign $item name master
    dict set resized $name $master
  }
  puts "eco: resize round $round, [llength $candidates] tried, [llength $kept] resized"
  if { [llength $kept] == 0 } {
    break
  }
}
set area_saved 0.0
dict for {name master} $resized {
  set old [lindex [dict get $original $name] 0]
  puts $report "resize $name $old $master"
  set area_saved [expr {$area_saved + ([lib_width $old] - [lib_width $master]) * 2.72 / $dbu}]
}
puts [format "eco: %d cells resized, %.1f um2 of cell area saved" [dict size $resized] $area_saved]

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set changed_insts {}
foreach name [concat [dict keys $resized] [dict keys $swapped]] {
  set inst [$block findInst $name]
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "eco: [clear_under $changed_insts] nets with li1 under [llength $changed_insts] resized cells lose their wires"

set rerouted     [dict create]
set router_cells [dict create]
set taken        [dict create timing 0 slew 0 antenna 0]

proc cell_names { } {
  global block
  set names [dict create]
  foreach inst [$block getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  return $names
}

# The touched nets are routed with the router's metal-only antenna cure,
# since a repeater that it placed in a freed site would stand where a cell
# may have to come back. Any cell that a step adds is recorded.
proc route_step { label } {
  global router_cells
  set before [cell_names]
  route_touched $label $::env(POWER_REPORTS) {*}[eco_route_options]
  set added 0
  dict for {name master} [cell_names] {
    if { ![dict exists $before $name] } {
      dict set router_cells $name [list $label $master]
      incr added
    }
  }
  puts "eco: routing $label added $added cells"
}

# A change taken back: a resized or swapped cell takes its old master, and a
# removed hold cell comes back where it stood
proc take_back { name why } {
  global block resized swapped removed original report taken
  if { [dict exists $removed $name] } {
    restore_hold $name
  } elseif { [dict exists $resized $name] || [dict exists $swapped $name] } {
    set old [lindex [dict get $original $name] 0]
    replace_cell [get_cells $name] $old
    dict unset resized $name
    dict unset swapped $name
    puts "eco: $name takes $old again ($why)"
    puts $report "restore $name $old"
    foreach iterm [[$block findInst $name] getITerms] {
      touch [$iterm getNet]
    }
  } else {
    return
  }
  dict incr taken $why
}

# A cell that grows back, or comes back, may stand over li1 that the last
# route laid beside its smaller self
proc route_taken_back { names label } {
  global block
  set restored {}
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      lappend restored $inst
    }
  }
  puts "eco: [clear_under $restored] nets with li1 under [llength $restored] restored cells lose their wires"
  route_step $label
  cure_antennas $label
}

# Nets that the antenna check still finds, by its report
proc antenna_nets { label } {
  global block rerouted
  set file  $::env(POWER_REPORTS)/antennas_$label.log
  set count [check_antennas -report_file $file]
  if { $count == 0 } {
    return {}
  }
  set nets [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*[Nn]et:?\s+(\S+)} $line -> name] && [$block findNet $name] ne "NULL" } {
      dict set nets $name 1
    }
  }
  close $channel
  if { [dict size $nets] == 0 } {
    error "eco: the antenna check counts $count violations and its report names no net"
  }
  return [dict keys $nets]
}

# Nets that a removed hold cell's two nets became
proc merged_nets { } {
  global block removed hold_nets
  set merged [dict create]
  dict for {name master} $removed {
    lassign [dict get $hold_nets $name] input output
    foreach net [list $input $output] {
      if { [$block findNet $net] ne "NULL" } {
        dict lappend merged $net $name
      }
    }
  }
  return $merged
}

# Antennas that metal bridges can't cure take back the ECO's changes on the
# net: its driver's old size, whose larger diffusion drains the charge, its
# loads' old sizes, with more gate area, and a removed hold cell that split
# it. A net with no change left on it gets a diode, before timing is read.
set diodes [dict create]
proc cure_antennas { label } {
  global block resized swapped diodes router_cells
  for { set round 1 } { $round <= 3 } { incr round } {
    set nets [antenna_nets ${label}_$round]
    puts "eco: antennas after routing $label, round $round: [llength $nets] nets left by the metal-only cure"
    if { [llength $nets] == 0 } {
      return
    }
    set merged  [merged_nets]
    set changes [dict create]
    foreach name $nets {
      foreach iterm [[$block findNet $name] getITerms] {
        set cell [[$iterm getInst] getName]
        if { [dict exists $resized $cell] || [dict exists $swapped $cell] } {
          dict set changes $cell 1
        }
      }
      if { [dict exists $merged $name] } {
        foreach cell [dict get $merged $name] {
          dict set changes $cell 1
        }
      }
    }
    if { [dict size $changes] == 0 } {
      break
    }
    global_route -start_incremental
    foreach name [dict keys $changes] {
      take_back $name antenna
    }
    set restored {}
    foreach name [dict keys $changes] {
      if { [$block findInst $name] ne "NULL" } {
        lappend restored [$block findInst $name]
      }
    }
    puts "eco: [clear_under $restored] nets with li1 under [llength $restored] restored cells lose their wires"
    route_step ${label}_antenna$round
  }
  set nets [antenna_nets ${label}_diodes]
  if { [llength $nets] == 0 } {
    return
  }
  foreach name $nets {
    puts "eco: antenna on $name is left with no ECO change on it, and takes a diode"
  }
  set before [cell_names]
  eco_diode_repair $::env(POWER_DIODE_CELL)
  detailed_route -output_drc $::env(POWER_REPORTS)/route_drc.rpt -verbose 1 {*}[eco_route_options]
  dict for {name master} [cell_names] {
    if { ![dict exists $before $name] } {
      dict set diodes $name $master
      dict unset router_cells $name
    }
  }
  puts "eco: [dict size $diodes] diodes in all, after routing $label"
  set left [antenna_nets ${label}_final]
  if { [llength $left] > 0 } {
    error "eco: antennas left on [llength $left] nets after routing $label, first [lindex $left 0]"
  }
}

remove_fillers
source $::env(FLOW_SCRIPTS)/pre_grt_hook.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_step changed
cure_antennas changed
extract_scenes

# -----------------------------------------------------------------------------
# Timing on the extracted wires
# -----------------------------------------------------------------------------

# Paths under a floor, and the cells and nets on them
proc missing_names { } {
  global scenes final_floors
  set names [dict create]
  set count 0
  foreach scene $scenes {
    lassign [dict get $final_floors $scene] setup_floor hold_floor
    foreach {kind floor} [list max $setup_floor min $hold_floor] {
      foreach end [sta::find_timing_paths -path_delay $kind -group_path_count 50 -endpoint_path_count 1 \
                     -slack_max [expr {$floor - 1e-4}] -scenes $scene] {
        incr count
        if { $count <= 10 } {
          puts [format "eco: %s %s miss %.3f ns at %s" $scene $kind [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
        }
        foreach point [$end points] {
          set pin [$point pin]
          dict set names [plain [file dirname [get_full_name $pin]]] 1
          set net [get_nets -quiet -of_objects $pin]
          if { $net ne "" } {
            dict set names [plain [get_full_name $net]] 1
          }
        }
      }
    }
  }
  return [list $count $names]
}

# Changes that a net over the slew margin may take back at a level: at 0 its
# own driver, its changed loads, whose new pins had it routed again, and the
# hold cells whose removal merged it, and at each level above the drivers and
# merged hold cells of the nets that feed the drivers of the level below
proc changes_at { net level merged } {
  global resized swapped
  set nets [list $net]
  for { set step 0 } { $step < $level } { incr step } {
    set next {}
    foreach current $nets {
      foreach driver [get_pins -quiet -of_objects $current -filter "direction==output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
          set feed [get_nets -quiet -of_objects $input]
          if { $feed ne "" } {
            lappend next $feed
          }
        }
      }
    }
    set nets $next
  }
  set changes [dict create]
  foreach current $nets {
    set pins [get_pins -quiet -of_objects $current -filter "direction==output"]
    if { $level == 0 } {
      set pins [get_pins -quiet -of_objects $current]
    }
    foreach pin $pins {
      set cell [plain [file dirname [get_full_name $pin]]]
      if { [dict exists $resized $cell] || [dict exists $swapped $cell] } {
        dict set changes $cell 1
      }
    }
    set name [plain [get_full_name $current]]
    if { [dict exists $merged $name] } {
      foreach cell [dict get $merged $name] {
        dict set changes $cell 1
      }
    }
  }
  return [dict keys $changes]
}

# On the routed layout every net must end under the final slew margin,
# which no net of release 1.2 reached, so any net over it is the ECO's
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $slew_limit [current_design]
}
set_mode func

set slew_levels [dict create]
for { set pass 1 } { $pass <= 6 } { incr pass } {
  lassign [missing_names] misses names
  set over [dict create]
  foreach pin [limit_violators] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      dict set over [plain [get_full_name $net]] $net
    }
  }
  set merged [dict create]
  dict for {net cells} [merged_nets] {
    dict set merged [plain $net] $cells
  }

  # A change on a path under a floor goes back
  set put_back [dict create]
  foreach name [concat [dict keys $resized] [dict keys $swapped]] {
    if { [cell_on [list $name] $names] } {
      dict set put_back $name timing
    }
  }
  dict for {net cells} $merged {
    if { [dict exists $names $net] } {
      foreach name $cells {
        dict set put_back $name timing
      }
    }
  }

  # A net over the margin takes back its own driver first, and the level
  # above only if that did not bring it under
  dict for {net object} $over {
    set level [expr {[dict exists $slew_levels $net] ? [dict get $slew_levels $net] : 0}]
    set found {}
    while { $level <= 4 && [llength $found] == 0 } {
      set found [changes_at $object $level $merged]
      incr level
    }
    dict set slew_levels $net $level

    # A net with no change near it was routed again because a resized cell
    # stood over its li1, and that cell goes back
    if { [llength $found] == 0 && [dict exists $cleared_under $net] } {
      set cell [dict get $cleared_under $net]
      if { [dict exists $resized $cell] || [dict exists $swapped $cell] } {
        set found [list $cell]
      }
    }
    if { [llength $found] == 0 } {
      puts "eco: $net is over the slew margin with no change within four levels"
    }
    foreach name $found {
      if { ![dict exists $put_back $name] } {
        dict set put_back $name slew
      }
    }
  }
  puts "eco: routed pass $pass, $misses paths under a floor, [dict size $over] nets over the slew or load margin,\
        [dict size $put_back] changes to take back"
  if { [dict size $put_back] == 0 } {
    break
  }
  global_route -start_incremental
  dict for {name why} $put_back {
    take_back $name $why
  }
  route_taken_back [dict keys $put_back] putback$pass
  extract_scenes
}
if { [dict size $put_back] > 0 } {
  puts "eco: changes were still taken back in the last pass"
}
puts "eco: changes taken back, [dict get $taken timing] for timing, [dict get $taken slew] for slew,\
      [dict get $taken antenna] for antennas"

set finish [worst_all]
set failing 0
dict for {scene figures} $finish {
  lassign $figures setup hold
  lassign [dict get $final_floors $scene] setup_floor hold_floor
  puts [format "eco: final %-8s setup %.3f hold %.3f ns (start %.3f %.3f)" $scene $setup $hold {*}[dict get $start $scene]]
  if { $setup < $setup_floor - 1e-4 || $hold < $hold_floor - 1e-4 } {
    incr failing
  }
}
set slew_slack     [sta::max_slew_check_slack]
set capacity_slack [sta::max_capacitance_check_slack]
puts [format "eco: final slew check slack %.3f under the final margin, capacitance check slack %.4f (start %.3f %.4f)" \
        $slew_slack $capacity_slack $start_slew $start_capacity]
if { $slew_slack < 0.0 || $capacity_slack < min(0.0, $start_capacity) } {
  incr failing
}

# Antennas were cured before each timing read, so none may be left
set antennas [check_antennas -report_file $::env(POWER_REPORTS)/antennas.log]
puts "eco: [dict size $diodes] diodes placed, [dict size $router_cells] cells added by routing, $antennas antenna violations left"
dict for {name figures} $router_cells {
  puts "eco: routing [lindex $figures 0] added $name ([lindex $figures 1])"
}
if { $antennas > 0 || [dict size $router_cells] > 0 } {
  incr failing
}
if { $::unresolved_violators > 0 } {
  puts "eco: $::unresolved_violators lines of the timer's slew and load report named no pin or port"
  incr failing
}

# The router's last report must be empty, and every pin of a routed net
# reached
set violations [route_violations $::env(POWER_REPORTS)/route_drc.rpt]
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

# -----------------------------------------------------------------------------
# Kept hold cells
# -----------------------------------------------------------------------------

set table [open $::env(POWER_REPORTS)/hold_kept.tsv w]
puts $table "cell\tmaster\treason\tfigure\tscene\tslack_ns\tdelay_ns\tendpoint"
foreach name [lsort [dict keys $rejected]] {
  lassign [dict get $rejected $name] reason least
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco: kept hold cell $name is missing"
  }
  set through [hold_through [get_cells $name]]
  set worst_scene ""
  set worst_left ""
  dict for {scene figures} $through {
    lassign $figures slack delay endpoint
    if { $worst_left eq "" || $slack - $delay < $worst_left } {
      set worst_left [expr {$slack - $delay}]
      set worst_scene $scene
    }
  }
  if { $worst_scene eq "" } {
    puts $table [format "%s\t%s\t%s\t%.4f\t-\t-\t-\t-" $name [[$inst getMaster] getName] $reason $least]
    continue
  }
  lassign [dict get $through $worst_scene] slack delay endpoint
  puts $table [format "%s\t%s\t%s\t%.4f\t%s\t%.4f\t%.4f\t%s" $name [[$inst getMaster] getName] $reason $least \
                 $worst_scene $slack $delay $endpoint]
}
dict for {name rule} $hold_held {
  puts $table [format "%s\t%s\theld-%s\t-\t-\t-\t-\t-" $name [[[$block findInst $name] getMaster] getName] $rule]
}
close $table

puts "eco: [dict size $removed] hold cells removed, [dict size $swapped] took a shorter delay cell,\
      [dict size $resized] cells resized, [dict size $rerouted] nets routed"

filler_placement $::env(FILL_CELLS)
global_connect
close $report

if { $failing > 0 } {
  error "eco: a scene's worst slack is under its floor, or a slew or capacitance check got worse"
}
if { $violations > 0 || [llength $open] > 0 } {
  error "eco: routing is not clean"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db $::env(POWER_OUTPUT_ODB)
write_def $::env(POWER_DEF)

set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [string match "CORE_*" [$master getType]] && [$master getType] ne "CORE" } {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(POWER_NETLIST) -remove_cells $physical
