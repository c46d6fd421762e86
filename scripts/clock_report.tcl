# =============================================================================
# clock_report.tcl - Insertion delay and skew of each clock tree
# =============================================================================

# Run by openroad on a layout DEF, one session per corner and mode:
#   CLOCK_DEF=build/flow/final/frer.def CLOCK_CORNER=ss_100C_1v60 CLOCK_MODE=func \
#   openroad -no_init -no_splash -exit scripts/clock_report.tcl
# CLOCK_SPEF names the corner's parasitics, which a routed DEF needs; a placed
# DEF is estimated. CLOCK_LISTED gives, as "tree ns ...", the insertion delay
# at which a tree's miss is listed open in signoff/pending: a miss up to that
# figure is reported as listed, and one beyond it fails. The exit status is 1
# on a miss that is not listed, a listed miss that grew, or a tree not found.

set def_file  $::env(CLOCK_DEF)
set corner    $::env(CLOCK_CORNER)
set mode      $::env(CLOCK_MODE)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set listed    [expr {[info exists ::env(CLOCK_LISTED)] ? $::env(CLOCK_LISTED) : ""}]
if {[llength $listed] % 2} {
  puts "clock_report: FAIL, CLOCK_LISTED is not a list of tree and figure: $listed"
  exit 1
}
foreach {tree figure} $listed {
  if {![string is double -strict $figure]} {
    puts "clock_report: FAIL, listed figure of $tree is not a number: $figure"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Functional trees only. In shift mode every tree starts at the management
# clock pin and its arrivals are reported without a limit.
#        tree  root cell or port                insertion_ns  skew_ns
set trees {
         core  u_core_clk_mux.u_cell            3.5           0.6
         rx0   {g_port[0].u_rx_clk_mux.u_cell}  3.0           0.5
         rx1   {g_port[1].u_rx_clk_mux.u_cell}  3.0           0.5
         rx2   {g_port[2].u_rx_clk_mux.u_cell}  3.0           0.5
         rx3   {g_port[3].u_rx_clk_mux.u_cell}  3.0           0.5
         mgmt  mgmt_clk                         -             -
}

# -----------------------------------------------------------------------------
# Layout, libraries and constraints
# -----------------------------------------------------------------------------

set report_name clock_report
source scripts/clock_session.tcl

# -----------------------------------------------------------------------------
# Sinks of each tree
# -----------------------------------------------------------------------------

# Buffers, inverters and the clock pins of clock gates lead on. A clock mux
# starts a tree of its own, so the management tree stops at one.
proc passes_clock {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
    return 1
  }
  return [expr {[regexp {__(sdlclkp|dlclkp)_\d+$} $master] && [get_property $pin lib_pin_name] eq "CLK"}]
}

proc tree_sinks {start_nets} {
  set sinks {}
  set frontier $start_nets
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {clk_mux\.} [get_full_name $cell]]} continue
      if {[passes_clock $load]} {
        lappend frontier {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# -----------------------------------------------------------------------------
# Insertion delay and skew
# -----------------------------------------------------------------------------

# Insertion is the latest rising arrival at a sink, with the late derate.
# Skew is the spread of those arrivals within one tree.
puts "clock_report: $mode mode, $corner, parasitics $parasitics"
puts [format "%-6s %7s %11s %11s %9s %13s %9s  %s" \
  tree sinks min_ns insertion_ns skew_ns insertion_max skew_max result]

set failures 0
set listed_misses 0
set all_arrivals {}
foreach {tree root insertion_max skew_max} $trees {
  if {[get_ports -quiet $root] ne ""} {
    set start [get_nets -quiet $root]
  } else {
    set start [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet $root] -filter "direction==output"]]
  }
  if {$start eq ""} {
    puts [format "%-6s  root %s not found  MISS" $tree $root]
    incr failures
    continue
  }

  set arrivals {}
  set unclocked 0
  foreach sink [tree_sinks $start] {
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals] || $unclocked} {
    puts [format "%-6s  %d sinks timed, %d without a clock arrival  MISS" $tree [llength $arrivals] $unclocked]
    incr failures
    continue
  }
  lappend all_arrivals {*}$arrivals

  set arrivals  [lsort -real $arrivals]
  set earliest  [lindex $arrivals 0]
  set insertion [lindex $arrivals end]
  set skew      [expr {$insertion - $earliest}]

  set result "no limit"
  if {$mode eq "func" && $insertion_max ne "-"} {
    set result PASS
    if {$insertion > $insertion_max || $skew > $skew_max} {
      set result MISS
      incr failures
      if {[dict exists $listed $tree] && $skew <= $skew_max} {
        set figure [dict get $listed $tree]
        # At the 1 ps to which both are given
        if {[format %.3f $insertion] <= $figure} {
          set result "MISS, listed open at $figure"
          incr failures -1
          incr listed_misses
        } else {
          set result "MISS, over the $figure listed open"
        }
      }
    }
  } else {
    set insertion_max -
    set skew_max -
  }
  puts [format "%-6s %7d %11.3f %11.3f %9.3f %13s %9s  %s" \
    $tree [llength $arrivals] $earliest $insertion $skew $insertion_max $skew_max $result]
}

if {[llength $all_arrivals]} {
  set all_arrivals [lsort -real $all_arrivals]
  puts [format "all trees: arrivals %.3f to %.3f ns, spread %.3f ns" [lindex $all_arrivals 0] \
    [lindex $all_arrivals end] [expr {[lindex $all_arrivals end] - [lindex $all_arrivals 0]}]]
}

if {$failures} {
  puts "clock_report: FAIL, $failures tree(s) missed or not found"
  exit 1
}
if {$listed_misses} {
  puts "clock_report: PASS but for $listed_misses tree(s) missed within the figure listed open"
  exit 0
}
puts "clock_report: PASS"
exit 0
