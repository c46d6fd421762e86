# ==============================================================================
# frer_power.toml - Sign-off of the power ECO on release 1.2
# ==============================================================================

include = ["signoff/frer.limits.toml", "signoff/frer_common.toml", "signoff/frer_power_frozen.toml"]
design  = "build/functional_eco/src/design.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/functional_eco/synth/frer.v"
def   = "build/power_eco/layout/frer.def"
gds   = "build/power_eco/layout/frer.gds"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Set from the census of the release 1.2 layout before the ECO ran, and
# never loosened. The hold cells that the census found removable together
# with 0.10 ns of hold left at every view (726 cells, 4,268 um2, 0.102 mW at
# the workload) and the gates that it found downsizable on their own to the
# smallest size of their function (5,284 cells, 19,649 um2, 0.173 mW) give
# the expected saving against release 1.2's 161.54 mW and 869,491 um2. The
# hold cell count is the project's own check (make power-hold-cells).
[[goal]]
figure = "power_mw"
max    = 161.26

[[goal]]
figure = "cell_area_um2"
max    = 845574

# ------------------------------------------------------------------------------
# Change against the routed release 1.2 layout
# ------------------------------------------------------------------------------

# The frozen table lists the cells that the ECO takes out or resizes. It is
# written from the two DEFs and must equal the one that the last ECO run
# wrote.
[[rebuilt]]
committed = "signoff/frer_power_frozen.toml"
built     = "build/power_eco/layout/frer_power_frozen.toml"

# ------------------------------------------------------------------------------
# Receive FIFO words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["g_port[*].u_rx_fifo.memory"]
to     = ["g_port[*].u_ingress_lane.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, so each word is stable while the core reads it."
