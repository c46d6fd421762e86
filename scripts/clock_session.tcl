# =============================================================================
# clock_session.tcl - Layout, libraries, constraints and parasitics of a
# clock report session
# =============================================================================

# Sourced by clock_report.tcl and clock_tree_levels.tcl after they set
# def_file, corner, mode, spef_file and report_name. Sets block, routed and
# parasitics. A routed DEF needs the corner's extracted parasitics: extraction
# of the DEF in this session read the core tree 1.4 ns faster than sign-off's
# parasitics, so it is not done here. Without them a routed DEF stops the
# session with exit status 1.

set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram_kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams    {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach sram $srams {
  read_lef $sram_kit/lef/$sram.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
# The SRAMs have a typical view only
foreach sram $srams {
  read_liberty $sram_kit/lib/${sram}_TT_1p8V_25C.lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc constraints/frer_$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  puts "$report_name: FAIL, a routed DEF needs CLOCK_SPEF"
  exit 1
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max > /dev/null
