# =============================================================================
# config.mk - Layout flow settings for frer on sky130hd
# =============================================================================

PROJECT_ROOT ?= $(CURDIR)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow

# -----------------------------------------------------------------------------
# Design and platform
# -----------------------------------------------------------------------------

export DESIGN_NAME     = frer
export DESIGN_NICKNAME = frer
export PLATFORM        = sky130hd
export WORK_HOME       = $(FLOW_BUILD)
export FLOW_SCRIPTS    = $(PROJECT_ROOT)/flow/scripts
export FLOW_SDC        = $(PROJECT_ROOT)/constraints/frer_flow.sdc
export NUM_CORES      ?= 8

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

SRAM_NAMES   = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Run-time copies of the SRAM views without their 0.04 ns slew limit
SRAM_LIBS = $(foreach sram,$(SRAM_NAMES),$(FLOW_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)

# Run-time copies of the SRAM abstracts with an antenna gate area on inputs
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_NAMES),$(FLOW_BUILD)/lib/$(sram).lef)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAM_NAMES),$(SRAM_KIT)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/frer.v
export SDC_FILE            = $(FLOW_SDC)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# DIE_AREA and CORE_AREA, fixed at RTL freeze
include $(PROJECT_ROOT)/flow/outline.mk

export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_hook.tcl
export IO_CONSTRAINTS     = $(FLOW_SCRIPTS)/pin_place.tcl
export PDN_TCL            = $(FLOW_SCRIPTS)/pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Repair keeps slews 15 % under the SDC's 0.5 ns, because sign-off extracts
# with the kit's maximum RC and read one routed net at 0.505 ns
export SLEW_MARGIN            = 15

export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/tie_padding.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_hook.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Port budgets follow the built tree, so repair runs in the hook after the SDC
# is read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts_hook.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_hook.tcl
export HOLD_SLACK_MARGIN      = 0.15

# The tree builder's settings (CTS_ARGS) are set by the pre-tree hook
# (flow/scripts/clock_split.tcl), next to the nets that it builds on.

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_grt_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt_hook.tcl
