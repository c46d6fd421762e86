# ==============================================================================
# frer_eco.toml - Sign-off of the arbiter ECO on release 1.1
# ==============================================================================

include = ["signoff/frer.limits.toml", "signoff/frer_common.toml", "signoff/frer_eco_frozen.toml"]
design  = "build/functional_eco/src/design.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/functional_eco/synth/frer.v"
def   = "build/functional_eco/layout/frer.def"
gds   = "build/functional_eco/layout/frer.gds"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Size of the change. The cones of the changed and new registers synthesize
# to 1117 cells (1065 gates and 52 registers). Repair of their slews and
# timing on the routed layout adds up to about one buffer or resized cell per
# gate, and the router's antenna repair a few diodes, so the ECO may add at
# most three times the cones' cells. Each cell has two to three nets, and the
# incremental router also reroutes the nets round the new cells (5,110 nets in
# all on the first full run), so at most five times as many nets may be
# rerouted.
[[goal]]
figure = "cells_added"
max    = 3351

[[goal]]
figure = "nets_rerouted"
max    = 5585

# Frames dropped on ports that the specification (section 11.8) says are
# held, in each group of the several-port pressure runs
[[goal]]
figure = "bench_dropped_frames_held_page_waste_2ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_page_waste_3ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_page_waste_4ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_page_waste_own_long_frame_3ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_own_long_frame_2ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_own_long_frame_3ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_own_long_frame_4ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_own_long_frame_express_wait_4ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_express_wait_2ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_express_wait_3ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_express_wait_4ports"
max    = 0

[[goal]]
figure = "bench_dropped_frames_held_express_wait_page_waste_3ports"
max    = 0

# ------------------------------------------------------------------------------
# Change against the routed release 1.1 layout
# ------------------------------------------------------------------------------

# The frozen table lists the cells that the ECO takes out and the tree sinks
# it changes. It is written from the ECO's change list, and must equal the
# one that the last ECO run wrote.
[[rebuilt]]
committed = "signoff/frer_eco_frozen.toml"
built     = "build/functional_eco/layout/frer_eco_frozen.toml"

# ------------------------------------------------------------------------------
# Receive FIFO words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["g_port[*].u_rx_fifo.memory"]
to     = ["g_port[*].u_ingress_lane.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written, so each word is stable while the core reads it."
