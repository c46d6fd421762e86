# ==============================================================================
# frer_fix.toml - Sign-off of the FIFO and recovery ECO on release 1.3
# ==============================================================================

include = ["signoff/frer.limits.toml", "signoff/frer_common.toml", "signoff/frer_fix_frozen.toml"]
design  = "build/fix_eco/src/design.json"

# ------------------------------------------------------------------------------
# Layout results
# ------------------------------------------------------------------------------

[files]
synth = "build/fix_eco/synth/frer.v"
def   = "build/fix_eco/layout/frer.def"
gds   = "build/fix_eco/layout/frer.gds"

# ------------------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------------------

# Size of the change, set before the first ECO run from the cones of the
# changed and new registers: 2,264 cells (2,228 gates and 36 registers), most
# of them the write selects of the FIFO storage, whose address changes. As
# for the arbiter ECO, repair may add about one cell per gate and the router
# a few diodes, so the ECO may add at most three times the cones' cells, and
# reroute at most five times as many nets. Cones that end on the layout's own
# nets of the same function are smaller (1,525 cells in the last run).
[[goal]]
figure = "cells_added"
max    = 6792

[[goal]]
figure = "nets_rerouted"
max    = 11320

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
# Change against the routed release 1.3 layout
# ------------------------------------------------------------------------------

# The frozen table lists the cells that the ECO takes out and the tree sinks
# it changes, and must equal the one that the last ECO run wrote
[[rebuilt]]
committed = "signoff/frer_fix_frozen.toml"
built     = "build/fix_eco/layout/frer_fix_frozen.toml"

# ------------------------------------------------------------------------------
# Receive FIFO words
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["g_port[*].u_rx_fifo.memory"]
to     = ["g_port[*].u_ingress_lane.word"]
reason = "FIFO words are read only once the synchronized write pointer shows them written. The storage takes its write address and full flag from flops without a reset, so a link drop that resets the write side just before a write edge cannot move that write onto a word the core may still read, and each word is stable while the core reads it."
