# =============================================================================
# tools.mk - Commands and options of the design tools
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_EXE     ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH_CMD      = SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH_EXE) tools/synth.tcl

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# Runs OpenROAD's scripts and the flow's stages. Its databases are its own, so
# other tools get DEF.
PNR_EXE     ?= $(shell command -v laypnr)
PNR_THREADS ?= 8
PNR_CMD      = $(PNR_EXE) -no_init -no_splash -threads $(PNR_THREADS) -exit

# Trials that the power ECO opens, keeps or takes back
POWER_TRIAL_HOOK = tools/trial_hook.tcl

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------

SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_VERSIONS = $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE)
