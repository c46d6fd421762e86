# ==============================================================================
# frer.toml - Sign-off configuration of the frer block
# ==============================================================================

include = ["signoff/frer.limits.toml", "signoff/frer_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/flow/synth/frer.v"
def   = "build/flow/eco/frer.def"
gds   = "build/flow/eco/frer.gds"

# ------------------------------------------------------------------------------
# Slew repair on the routed layout
# ------------------------------------------------------------------------------

[frozen]
start  = "build/flow/final/frer.def"
keep   = ["logic", "pins", "outline"]
reason = "The ECO after the final stage may only resize and buffer."

# ------------------------------------------------------------------------------
# Receive FIFO words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["g_port[*].u_rx_fifo.memory"]
to     = ["g_port[*].u_ingress_lane.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, so each word is stable while the core reads it."
