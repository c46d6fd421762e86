# =============================================================================
# hold_census.tcl - Worst hold path through each hold cell, one view
# =============================================================================

# Run by openroad from the repository root, one session per mode and corner
# (make power-census sets HOLD_DEF, HOLD_MODE, HOLD_CORNER, HOLD_SPEF,
# HOLD_SRAM_LIBS and HOLD_OUT).
# HOLD_SRAM_LIBS is the folder of the flow's SRAM timing views. The cells are
# the union of the instances named hold* and every delay cell (dlygate,
# clkdlybuf, dlymetal), counted from the DEF. scripts/hold_census.py joins
# the four views.
#
# Lines of HOLD_OUT starting with "#" hold the view, the set counts and the
# worst min slack of each path group. Then one row per cell, tab separated:
#   cell      instance name
#   set       name (hold* only), master (delay cell only) or both
#   master    library cell
#   x y       lower left corner in um
#   area      LEF area in um2
#   feeder    cell of the set driving the input net, or -
#   status    path, none (no constrained min path through the output),
#             untimed (no arrival) or clock (on a clock net, not analysed)
#   slack     worst min slack through the output pin, ns
#   delay     input to output of the cell on that path, ns
#   bypass    slack minus delay, ns (ignores the load change)
#   check     hold, removal or output hold
#   start     startpoint pin
#   end       endpoint pin
#   others    other cells of the set on the path, start to end, comma list
#   launch capture  clock branches of the start and end registers
#   skew      capture minus launch clock arrival (min, rise), ns
#   group     launch and capture class (functional mode only, else -)
# Without a path, delay comes from the pin's earliest arrivals and slack,
# bypass, check, start, end and the branches are "-".
# The exit status is 1 on a missing file, an unreadable SPEF, nets left
# without parasitics, or a timing report that does not parse.

proc fail {message} {
  puts "hold_census: FAIL, $message"
  exit 1
}

foreach name {HOLD_DEF HOLD_MODE HOLD_CORNER HOLD_SPEF HOLD_SRAM_LIBS HOLD_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set def_file  $::env(HOLD_DEF)
set mode      $::env(HOLD_MODE)
set corner    $::env(HOLD_CORNER)
set spef_file $::env(HOLD_SPEF)
set out_file  $::env(HOLD_OUT)

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

set lefs [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
set libs [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams {
  lappend lefs $sram_kit/lef/$sram.lef
  lappend libs $::env(HOLD_SRAM_LIBS)/${sram}_TT_1p8V_25C.lib
}
foreach file [list $def_file $spef_file constraints/frer_$mode.sdc {*}$lefs {*}$libs] {
  if {![file readable $file]} {
    fail "$file not found"
  }
}
set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Layout, libraries, constraints and parasitics
# -----------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/frer_$mode.sdc
set_propagated_clock [all_clocks]

if {[catch {read_spef $spef_file} message]} {
  fail "$spef_file unreadable: $message"
}
# Unused outputs (adder carries, SRAM data bits, antenna loads) have no
# routed net and so no parasitics, so only drivers with loads count
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no parasitic annotation summary"
}
set loaded {}
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} continue
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $pin_name not found"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
    lappend loaded $pin_name
  }
}
puts "hold_census: $mode $corner, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  fail "$spef_file leaves [llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 4]"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Worst min slack of each path group
# -----------------------------------------------------------------------------

set group_worst {}
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
  set role [$path_end check_role]
  set clock [expr {[$path_end target_clk] eq "NULL" ? "-" : [get_name [$path_end target_clk]]}]
  lappend group_worst [list $role $clock [expr {[$path_end slack] * 1e9}] [get_full_name [$path_end pin]]]
}
if {![llength $group_worst]} {
  fail "no constrained min path"
}
foreach entry $group_worst {
  puts [format "hold_census: worst %-8s %-9s %+.4f ns at %s" {*}$entry]
}

# -----------------------------------------------------------------------------
# Cells of the census
# -----------------------------------------------------------------------------

proc is_delay_cell {master} {
  regexp {__(dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$} $master
}

set census [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set by_name   [string match hold* $name]
  set by_master [is_delay_cell $master]
  if {!$by_name && !$by_master} continue
  dict set census $name [expr {$by_name && $by_master ? "both" : ($by_name ? "name" : "master")}]
}
set masters [dict create]
foreach name [dict keys $census] {
  dict incr masters [[[$block findInst $name] getMaster] getName]
}
puts "hold_census: [dict size $census] cells"

# -----------------------------------------------------------------------------
# Clock branches
# -----------------------------------------------------------------------------

proc is_repeater {cell} {
  regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} [get_property $cell ref_name]
}

proc is_gate {cell} {
  regexp {__(sdlclkp|dlclkp)_\d+$} [get_property $cell ref_name]
}

# Middle of the lane SRAM band, which splits the free core registers into a
# west and an east branch
set band_lo {}
set band_hi {}
foreach inst [$block getInsts] {
  if {[string match {g_port*u_sram_lo.u_macro} [$inst getName]]} {
    lappend band_lo [[$inst getBBox] xMax]
  } elseif {[string match {g_port*u_sram_hi.u_macro} [$inst getName]]} {
    lappend band_hi [[$inst getBBox] xMin]
  }
}
if {![llength $band_lo] || ![llength $band_hi]} {
  fail "lane SRAMs not found"
}
set band_middle [expr {([lindex [lsort -integer $band_lo] end] + [lindex [lsort -integer $band_hi] 0]) / 2}]

# Branch of a register clock pin: the clock gate, clock mux or port that it
# hangs on, read upward through repeaters. Cached by the pin's net, and by
# west or east for the free core tree.
set branch_cache [dict create]
proc branch_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return none
  }
  set key [get_full_name $net]
  if {[dict exists $::branch_cache $key]} {
    set branch [dict get $::branch_cache $key]
  } else {
    set branch [branch_walk $net]
    dict set ::branch_cache $key $branch
  }
  if {$branch eq "free core"} {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set branch [expr {[$box xMin] < $::band_middle ? "free core west" : "free core east"}]
  }
  return $branch
}

proc branch_walk {net} {
  while {1} {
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
        return "free core"
      }
      return "free $name"
    }
    if {![is_repeater $cell]} {
      return "other $name"
    }
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return none
    }
  }
}

proc register_clock {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  return [lindex [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] 0]
}

# Groups of the record of the core clock tree, from the branch pair
proc group_of {launch capture} {
  if {$launch eq "input"} {
    return "input ports -> registers"
  }
  if {[string match "gate *" $launch] && $launch eq $capture} {
    return "within one lane gate or west copy"
  }
  if {[string match "gate *" $launch] && [string match "free core*" $capture]} {
    return "lane gate or west copy -> free register"
  }
  if {[string match "free core*" $launch] && [string match "gate *" $capture]} {
    return "free register -> lane gate or west copy"
  }
  if {[string match "free core*" $launch] && [string match "free core*" $capture]} {
    return "free -> free register"
  }
  if {[string match "free rx*" $launch] && $launch eq $capture} {
    return "free -> free register"
  }
  if {$launch eq "port mgmt_clk" && $capture eq "port mgmt_clk"} {
    return "management registers among themselves"
  }
  return "other pairs"
}

# -----------------------------------------------------------------------------
# Worst path through a pin
# -----------------------------------------------------------------------------

# Sets the report's fields and digits for report_path_end below
report_checks -path_delay min -fields {input_pin} -digits 5 -format full > /dev/null

# Parsed path: slack, check, start pin, end pin and the data path as a list of
# {pin time cell} from the launch clock pin or input port to the endpoint,
# where cell is "in" or "out" for a port
proc worst_path {pin} {
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay min -through $pin \
                      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_unconstrained]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set check [$worst check_role]
  sta::redirect_string_begin
  sta::report_path_end $worst
  set text [sta::redirect_string_end]

  set points {}
  set slack ""
  set in_data 1
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} break
    if {!$in_data} continue
    if {[regexp {data arrival time} $line]} {
      set in_data 0
      continue
    }
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> time name kind]} {
      lappend points [list $name $time $kind]
    }
  }
  if {$slack eq "" || ![llength $points] || $in_data} {
    fail "report of the worst path through [get_full_name $pin] does not parse:\n$text"
  }
  return [list $slack $check [lindex $points 0 0] [lindex $points end 0] $points]
}

proc cell_of {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return $pin_name
  }
  return [string range $pin_name 0 [expr {$slash - 1}]]
}

proc time_at {points pin_name} {
  foreach point $points {
    if {[lindex $point 0] eq $pin_name} {
      return [lindex $point 1]
    }
  }
  return ""
}

proc format_ns {value} {
  return [format %.5f $value]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set out [open $out_file w]
puts $out "# view\t$mode\t$corner"
puts $out "# def\t$def_file"
puts $out "# spef\t$spef_file"
foreach kind {name master both} {
  puts $out "# set\t$kind\t[llength [lsearch -all [dict values $census] $kind]]"
}
foreach master [lsort [dict keys $masters]] {
  puts $out "# master\t$master\t[dict get $masters $master]"
}
foreach entry $group_worst {
  puts $out "# worst\t[join $entry \t]"
}
puts $out [join {cell set master x y area feeder status slack delay bypass check start end others launch capture skew group} \t]

# The pins' own slack_min is read before any path search and only compared.
# On the release 1.2 layout it read up to 0.45 ns above the worst path that
# the search through the pin finds, so every slack comes from the search.
set pin_slack [dict create]
foreach name [dict keys $census] {
  set out_pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  dict set pin_slack $name [get_property $out_pin slack_min]
}
set searches 0
set above {}
set counts [dict create]
foreach name [lsort -dictionary [dict keys $census]] {
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell [get_cells $name]
  set in_pin  [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  set out_pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  set in_name  [get_full_name $in_pin]
  set out_name [get_full_name $out_pin]

  set feeder -
  set in_net [get_nets -quiet -of_objects $in_pin]
  if {$in_net ni {"" NULL}} {
    set driver [get_pins -quiet -of_objects $in_net -filter "direction==output"]
    if {$driver ne "" && [dict exists $census [get_full_name [get_cells -of_objects $driver]]]} {
      set feeder [get_full_name [get_cells -of_objects $driver]]
    }
  }

  set row [list $name [dict get $census $name] [$master getName] \
             [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] \
             [format %.3f $area] $feeder]
  set out_net [get_nets -quiet -of_objects $out_pin]
  if {$out_net ni {"" NULL} && [[sta::sta_to_db_net $out_net] getSigType] eq "CLOCK"} {
    dict incr counts clock
    puts $out [join [concat $row clock [lrepeat 11 -]] \t]
    continue
  }

  set path [worst_path $out_pin]
  incr searches
  set slack_min [dict get $pin_slack $name]
  set has_slack [expr {[string is double -strict $slack_min] && abs($slack_min) < 1e6}]
  if {$path eq "" && $has_slack} {
    puts "hold_census: $out_name slack_min $slack_min, no path found"
  } elseif {$path ne "" && !$has_slack} {
    puts "hold_census: $out_name no slack_min, path [lindex $path 0]"
  } elseif {$path ne "" && abs([lindex $path 0] - $slack_min) > 0.001} {
    puts "hold_census: $out_name slack_min $slack_min, path [lindex $path 0]"
    lappend above [expr {$slack_min - [lindex $path 0]}]
  }

  if {$path eq ""} {
    # No constrained min path: the cell delay from the earliest arrivals
    set delay ""
    foreach edge {rise fall} {
      set arrival_in  [get_property $in_pin arrival_min_$edge]
      set arrival_out [get_property $out_pin arrival_min_$edge]
      if {![string is double -strict $arrival_in] || ![string is double -strict $arrival_out]
          || abs($arrival_in) > 1e6 || abs($arrival_out) > 1e6} continue
      set value [expr {$arrival_out - $arrival_in}]
      if {$delay eq "" || $value < $delay} {
        set delay $value
      }
    }
    if {$delay eq ""} {
      dict incr counts untimed
      puts $out [join [concat $row untimed [lrepeat 11 -]] \t]
    } else {
      dict incr counts none
      puts $out [join [concat $row none - [format_ns $delay] [lrepeat 9 -]] \t]
    }
    continue
  }

  lassign $path slack check start end points
  set time_in  [time_at $points $in_name]
  set time_out [time_at $points $out_name]
  if {$time_in eq "" || $time_out eq ""} {
    fail "worst path through $out_name does not show $in_name and $out_name"
  }
  set delay [expr {$time_out - $time_in}]
  set others {}
  foreach point $points {
    set other [cell_of [lindex $point 0]]
    if {$other ne $name && [dict exists $census $other] && $other ni $others} {
      lappend others $other
    }
  }

  # Launch and capture branches in the functional mode
  set launch  -
  set capture -
  set skew    -
  set group   -
  if {$mode eq "func"} {
    set launch_pin  ""
    set capture_pin ""
    if {[lindex $points 0 2] eq "in"} {
      set launch input
    } else {
      set launch_pin [register_clock $start]
      set launch [expr {$launch_pin eq "" ? "start $start" : [branch_of $launch_pin]}]
    }
    if {[lindex $points end 2] eq "out"} {
      set capture output
    } else {
      set capture_pin [register_clock $end]
      set capture [expr {$capture_pin eq "" ? "macro" : [branch_of $capture_pin]}]
    }
    if {$launch_pin ne "" && $capture_pin ne ""} {
      set skew [format_ns [expr {[get_property $capture_pin arrival_min_rise] - [get_property $launch_pin arrival_min_rise]}]]
    }
    set group [group_of $launch $capture]
  }

  dict incr counts path
  lappend row path [format_ns $slack] [format_ns $delay] [format_ns [expr {$slack - $delay}]] $check $start $end \
    [expr {[llength $others] ? [join $others ,] : "-"}] $launch $capture $skew $group
  puts $out [join $row \t]
}
close $out

if {[llength $above]} {
  puts [format "hold_census: slack_min differs from the path search by more than 1 ps at %d pins, %.4f to %.4f ns" \
    [llength $above] [tcl::mathfunc::min {*}$above] [tcl::mathfunc::max {*}$above]]
}
foreach status {path none clock untimed} {
  if {![dict exists $counts $status]} {
    dict set counts $status 0
  }
}
puts "hold_census: [dict size $census] cells, [dict get $counts path] with a path ($searches searches),\
  [dict get $counts none] without, [dict get $counts clock] on clock nets, [dict get $counts untimed] untimed,\
  [expr {[clock seconds] - $start_time}] s"
exit 0
