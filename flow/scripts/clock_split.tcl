# =============================================================================
# clock_split.tcl - Core clock root split before the tree is built
# =============================================================================

# Hooks run inside a proc, and the procs below read these
global block

set block [ord::get_db_block]

proc is_clock_gate {inst} {
  regexp {__(sdlclkp|dlclkp)_\d+$} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 961 "[$inst getName] has no output"
}

# -----------------------------------------------------------------------------
# Core clock root and the lane gates on it
# -----------------------------------------------------------------------------

set root_cell [find_inst {^u_core_clk_mux\.u_cell$}]
set root      [[output_iterm $root_cell] getNet]

set gates      {}
set free_loads {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend gates $inst
  } else {
    lappend free_loads $iterm
  }
}
if {![llength $gates]} {
  utl::error FLW 962 "no clock gate on the core clock root [$root getName]"
}

# -----------------------------------------------------------------------------
# Each gate amid its own registers
# -----------------------------------------------------------------------------

foreach gate $gates {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [box_centre [[$iterm getInst] getBBox]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $gate setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Free registers and lane gates on nets of their own
# -----------------------------------------------------------------------------

# The tree builder hangs the gates at leaf level and delays every free
# register to match the gate and its subtree. The free registers therefore get
# a tree of their own, and the gates wait on a placeholder feed. The post-tree
# hook moves each gate to a tap of the free tree and removes both buffers.
lassign [box_centre [$root_cell getBBox]] root_x root_y
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc split_buffer {master source name net_name loads x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net    [odb::dbNet_create $::block $net_name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

set gate_pins {}
foreach gate $gates {
  lappend gate_pins [$gate findITerm CLK]
}
set free_net [split_buffer $split_master $root core_free_root core_free_clk $free_loads $root_x $root_y]
split_buffer $split_master $root core_gate_feed core_gate_clk $gate_pins $root_x $root_y
utl::info FLW 963 "core clock root split: [llength $free_loads] free loads, [llength $gates] lane gates"

global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Nets the tree builder works on
# -----------------------------------------------------------------------------

# The tree stage reads CTS_ARGS after this hook. Every clock tree must be
# listed, because unlisted nets are left as they are. The gate feed is left
# out, since its gates move to the free tree afterwards.
set tree_nets [list [$free_net getName]]
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  } elseif {[regexp {clk_mux\.u_cell$} [$inst getName]] && $inst ne $root_cell} {
    lappend tree_nets [[[output_iterm $inst] getNet] getName]
  }
}
# A clock pin that also reaches registers directly (the management clock)
# gets a buffer beside it for all its loads, and a root buffer behind that for
# the registers, off the clock muxes. The post-tree hook delays the registers
# to the core tree's arrival in shift mode.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} continue
    set pin_loads    {}
    set direct_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend pin_loads $iterm
      if {![regexp {clk_mux\.} [[$iterm getInst] getName]]} {
        lappend direct_loads $iterm
      }
    }
    if {![llength $direct_loads]} continue
    lassign [box_centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]] pin_x pin_y
    set name    [$net getName]
    set pin_net [split_buffer $split_master $net ${name}_pin_buffer ${name}_pin $pin_loads $pin_x $pin_y]
    split_buffer $split_master $pin_net ${name}_direct_root ${name}_direct $direct_loads $pin_x $pin_y
    lappend tree_nets [$pin_net getName] ${name}_direct
  }
}
global_connect
detailed_placement

# -----------------------------------------------------------------------------
# Tree builder settings
# -----------------------------------------------------------------------------

# Every setting that shapes the leaves is given here, so that a small change
# of the netlist does not move them (derivation in the plan, clocking
# section; all at ss_100C_1v60):
# - leaf cell clkbuf_16, which reaches the tree's slew of 0.18 ns at about
#   100 fF; a register adds 1.66 fF of pin and about 2.3 fF of wire at the
#   placed sink density (230 um2 a register), so 20 registers fill four
#   fifths of that, and occupy a square of 135 um half-perimeter; 175 um
#   lets a cluster follow the rows
# - the builder's own choice of leaf cell and cluster had moved from 15 sinks
#   on clkbuf_8 to 22 on buf_12 between two netlists
# - every level above the leaves routed at double width and spacing
#   (-apply_ndr full; the builder's default gives the rule to half of them),
#   which leaves the tree's shape as it is and lowers the trunk's wire delay
# The levels above the leaves remain the builder's, timed against the data
# paths: built without that timing, with or without a bound on skew, and with
# a limit on the distance between buffers, it made trees of 10 to 16 levels,
# 0.3 to 1.1 ns later at the tree stage.
set tree_cells {clkinv_16 clkinv_8 clkinv_4 inv_16 inv_12 buf_16 buf_12 clkbuf_16 clkbuf_8}
set tree_settings [list \
  -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 175 \
  -max_slew 0.18 \
  -apply_ndr full \
  -buf_list [lmap cell $tree_cells {string cat sky130_fd_sc_hd__ $cell}]]

# Sink density check: the derivation assumed about 230 um2 of placed area for
# each free register over the area they occupy
set bins [dict create]
set bin_dbu [expr {100 * [$block getDbUnitsPerMicron]}]
foreach iterm $free_loads {
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  dict incr bins "[expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]"
}
utl::info FLW 968 [format "free registers: %d in %d bins of 100 um, %.0f um2 each (derivation: 230)" \
  [llength $free_loads] [dict size $bins] [expr {10000.0 * [dict size $bins] / [llength $free_loads]}]]

set ::env(CTS_ARGS) [concat $tree_settings [list -clk_nets [lsort -unique $tree_nets]]]
utl::info FLW 964 "tree nets: [lsort -unique $tree_nets]"
