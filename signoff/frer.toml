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
