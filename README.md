<!-- =========================================================================
     README.md - Clatskanie-FRER block, status and build
     ========================================================================= -->

# Clatskanie-FRER

Clatskanie-FRER is a four-port IEEE 802.1CB redundancy merger with IEEE
802.3br frame reassembly. It takes the redundant copies of up to 256 streams
from four gigabit ring ports, checks and reassembles their fragments, stores
whole frames in ten SRAMs and forwards each stream once, in order, on one
64-bit output. The core runs at 78.125 MHz, each port on its own 62.5 MHz
receive clock, and the register port on a 25 MHz management clock. The block
is one flat level, `frer`, in sky130hd, with a scan shift mode on the
management clock pin.

![Routed layout of release 1.5 of the frer block](runs/frer_layout.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the reset and clock-stop note in
`doc/reset_clock_stop.rst`, the integration notes in `doc/integration.rst`
and the release notes in `doc/release_notes.rst`.

## Status

Release 1.4 mends two faults of the RTL of release 1.2, which release 1.3
uses unchanged, as an ECO on release 1.3's routed database (design review,
F2 and F3). A link drop could move the receive FIFO's write of a frame's
last word onto the word before it, so that the frame was delivered 8 bytes
short, and a recovery timeout turned on after a long idle left stale
entries looking young, so that restarted streams lost frames as rogues.
The mends and their tests are the patches `eco/fix_rtl.patch`,
`eco/fix_tb.patch` and `eco/fix_design.patch`, applied after release 1.2's.

Release 1.5 carries the same RTL on a new run of that ECO. Release 1.4's
ECO had hung a gate on the core clock mux's select, which made every core
sink 2.2 ps or more later (core tree 3.508 ns); the ECO now leaves the
inputs of a clock's path alone and reuses a copy of an input port only
within reach of its driver (`runs/fix_eco.rst`, section 5). `make fix-eco`
(`flow/fix_eco.mk`) rebuilds the cones that changed on the power ECO
database of release 1.3 and writes `build/fix_eco/layout/frer.{def,gds,v}`
(DEF md5 9b2e6d6c). `signoff/frer_fix.toml` judges it with the
specification's limits. `make` still rebuilds release 1.1 (ECO-stage DEF
b26a084b), release 1.2 (06d758f4) and release 1.3 (7033f6f9); release 1.4's
layout (4a5bdc0b) is built by `make fix-eco` at commit c741156.

Verdict of `signoff run signoff/frer_fix.toml --record` on the layout of
`make fix-eco` at commit 4e9f0c7, in the working checkout
(`runs/fix_eco.rst`): **SIGNOFF PASS frer_fix, 31 passed** (goals 20 of 20,
among them 2,105 cells added and 6,940 nets rerouted against at most 6,792
and 11,320). The project's frozen table, FIFO test, scan shift, four-state
reset, link-drop (44 of 44 runs) and hand-off (14 of 14) checks pass.

Release 1.5 is **not signed off**: the project's clock report reads the
core tree's insertion delay at ss_100C_1v60 as 3.505 ns against the
specification's 3.5 ns, as on release 1.3, whose core tree and wires the
ECO keeps (`power_core_tree_insertion` in `signoff/pending`). The clock
reports fail a tree that goes beyond the figure at which its miss is
listed. Release 1.2 (commit 3ce169d) stays the signed-off release. The
repository holds no release tags; the release notes name each release by
its commit.

## Targets and measured results

The table gives each target of the specification, of the sign-off limits and
of the ECOs' goals against its measured figure on release 1.5's layout and on
release 1.4's, both the FIFO and recovery ECO on release 1.3's layout.
Release 1.5's figures come from its sign-off run with `--record`, `make
fix-clock-report`, `make fix-link-drop-timing`'s runs, `make fix-handoff` and
the other `fix-` checks in the working checkout at commit 4e9f0c7; release
1.4's from the same at commit b49dc79 (`runs/fix_eco.rst`). Slack figures are
sign-off's worst checks per mode and corner. The SRAMs have typical timing
views only, so paths through them and their power are estimates.

| Target | Limit or goal | Release 1.5 | Release 1.4 | Run, commit | State |
|---|---|---|---|---|---|
| Sign-off of the FIFO and recovery ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 31 passed, goals 20 of 20 | SIGNOFF PASS, 31 passed, goals 20 of 20 | Sign-off run, 4e9f0c7 | closed |
| Sign-off of releases 1.3, 1.2 and 1.1 rebuilt | SIGNOFF PASS | frer_power PASS 31 passed, release bars 32; frer_eco PASS 31; frer PASS 30 (release 1.3's run) | | Release run, ca2e97c | closed |
| Core tree at ss_100C_1v60 | insertion at most 3.5 ns, skew at most 0.6 ns | 3.505 ns, 0.462 ns (ff_n40C_1v95: 1.350, 0.196 ns) | 3.508 ns, 0.462 ns | `make fix-clock-report`, 4e9f0c7 | open |
| Core tree, no later than its listed miss | at most 3.505 ns (`signoff/pending`) | pass, 3.505 ns (latest sink 3.5052 ns, release 1.3 3.5051 ns) | fails, 3.508 ns | `make fix-clock-report`, 4e9f0c7 | closed |
| Receive trees at ss_100C_1v60 | at most 3.0 ns, 0.5 ns | 1.633 to 2.160 ns, at most 0.200 ns | 1.633 to 2.159 ns, at most 0.200 ns | `make fix-clock-report`, 4e9f0c7 | closed |
| Receive FIFO across a link drop (`make fix-fifo-drop`) | no readable entry changed | pass, 16 of 16 drops | pass, 16 of 16 (release 1.2's FIFO fails 14 of 16) | FIFO test, 4e9f0c7 | closed |
| Recovery timeout turned on after a long idle (bench, recovery run) | every restarted frame passes | bench in sign-off, 20 of 20 items | 128 of 128 and 24 of 24 frames (release 1.2's RTL: 64 of 128 discarded) | Sign-off run, 4e9f0c7; `make fix-sim`, b49dc79 | closed |
| Link-drop timing, every port, two pairs, last FIFO word at pointers 0 to 3 | pass | pass, 44 of 44 runs (22 at each corner, 10 of them at a frame's last word) | pass, 44 of 44 runs | Link-drop runs, 4e9f0c7 | closed |
| Power at the workload (tt_025C_1v80) | none (release 1.3's goal at most 161.26 mW) | 161.22 mW | 161.22 mW | Sign-off run, 4e9f0c7 | closed |
| Cell area | none (release 1.3's goal at most 845,574 um2) | 846,443 um2 | 846,398 um2 | Sign-off run, 4e9f0c7 | closed |
| Cells added and nets rerouted by the ECO | at most 6,792 and 11,320 (goals) | 2,105 added (1,874 removed, 12 resized, 2 moved), 6,940 nets rerouted | 2,113 added (1,874 removed, 9 resized, 2 moved), 6,621 | Sign-off run, 4e9f0c7 | closed |
| Standard cells after synthesis | about 37,000 (planned) | 56,016 (placed 81,358, utilization 49.30 %) | 56,016 (placed 81,359) | Sign-off run, 4e9f0c7 | missed |
| Setup, func, ss / tt / ff | at least 0 | +0.119 / +2.550 / +3.127 ns | +0.143 / +2.551 / +3.127 ns | Sign-off run, 4e9f0c7 | closed |
| Hold, func, ss / tt / ff | at least 0 | +0.265 / +0.066 / +0.026 ns | +0.265 / +0.066 / +0.027 ns | Sign-off run, 4e9f0c7 | closed |
| Recovery, func, ss / tt / ff | at least 0 | +2.665 / +4.406 / +5.116 ns | +2.665 / +4.406 / +5.116 ns | Sign-off run, 4e9f0c7 | closed |
| Removal, func, ss / tt / ff | at least 0 | +0.428 / +0.225 / +0.143 ns | +0.427 / +0.224 / +0.143 ns | Sign-off run, 4e9f0c7 | closed |
| Setup, shift, ss / tt / ff | at least 0 | +11.243 / +14.646 / +16.032 ns | +11.243 / +14.647 / +16.032 ns | Sign-off run, 4e9f0c7 | closed |
| Hold, shift, ss / tt / ff | at least 0 | +0.346 / +0.049 / +0.018 ns | +0.346 / +0.049 / +0.024 ns | Sign-off run, 4e9f0c7 | closed |
| Routing, DRC, LVS, antennas, IR drop | clean, at most 3 % | 0 router violations, DRC 0, LVS clean, antennas pass, IR drop 0.021 % | clean, 0.021 % | Sign-off run, 4e9f0c7 | closed |
| Equivalence with the patched RTL | equal | pass (`equiv`) | pass | Sign-off run, 4e9f0c7 | closed |
| Frozen table against the two DEFs | matches | pass: 1,874 taken out, 2 moved, 36 sinks | pass | `make fix-frozen-check`, 4e9f0c7 | closed |
| Scan shift, 8 chains | flush passes | pass, 1871 shifts (14,121 flops) | pass | `make fix-scan-flush`, 4e9f0c7 | closed |
| Four-state reset check, routed netlist | no control output unknown | pass; `scan_out` reported as test data | pass | `make fix-reset-check`, 4e9f0c7 | closed |
| Hand-off views | check passes | pass, 14 of 14; models within 11.1 ps (ss), 6.0 ps (tt), 2.7 ps (ff) | 14 of 14, within 11.1 ps | `make fix-handoff`, 4e9f0c7 | closed |

## Closed and open

Closed in release 1.5:

- The core tree no longer exceeds the figure at which its miss is listed:
  release 1.4's 2.6 ps came from one ECO gate on the core clock mux's
  select (`scan_mode` inverted), whose slew the timer carries into the
  clock. Cones now end on no input of a logic cell on a clock's path, and on
  a copy of an input port only within reach of its driver; the core tree
  reads 3.505 ns, as on release 1.3 (`runs/fix_eco.rst`, section 5).
- The clock reports fail a tree beyond its listed figure (`CLOCK_LISTED` in
  the Makefile): release 1.4's layout fails there at 3.508 ns.
- `scripts/clock_arrivals.tcl` and `scripts/clock_compare.py` trace a tree's
  change between two layouts pin by pin, with the nets' coupled neighbours.

Closed in release 1.4:

- The receive FIFO's write at a link drop: the storage takes its write
  address and full flag from flops without a reset. `make fix-fifo-drop`
  fails 14 of 16 cases on release 1.2's FIFO and passes on the mended one;
  the link-drop run's new steps at a frame's last FIFO word failed 6 of 20
  runs on release 1.3's netlist (parasitics from placement) and pass 20 of 20
  on release 1.4's.
- The recovery timeout turned on after a long idle: the age sweep runs with
  the timeout off and sets an old stamp back to an age of 2048 ticks. The
  bench's recovery run with `+after_idle` discards 64 of 128 restarted
  frames on release 1.2's RTL and none on release 1.4's; the bench passes 12
  of 12 runs (`make fix-sim`).
- The ECO reuses the layout's own nets where a cone's function is unchanged,
  so the recovery decision keeps its placed logic, and places the new cells
  by their SRAM pins and outside the SRAMs (`runs/fix_eco.rst`).

Closed in release 1.3:

- Power and area recovery on the release 1.2 layout, as a post-route ECO
  with its own sign-off configuration: 837 hold cells out, 182 shorter delay
  cells, 8,673 gates resized in place, and the three goals set from the
  census before the first ECO ran met: cell area 844,103 um2 (at most 845,574), power 160.98 mW (at most 161.26) and 646 hold cells (at most 757).
- No cell is added after the stage's last timing read. The 238 cells that
  the first ECO's late antenna repair added (2,544 um2) came from a
  `repair_antennas` call after the final timing. The stage now checks
  antennas after every route, takes back its own changes on a net that metal
  bridges can't cure (87 changes), and gave the one net left one diode
  before timing was read.
- The stage's setup view: the router's own extraction read the worst path
  0.196 ns below sign-off. With sign-off's extractor the stage came within
  0.036 ns (setup) and 0.012 ns (hold) of sign-off over the 1,000 worst
  endpoints of every view, and the margins (0.04 ns setup, 0.02, 0.01 and
  0.01 ns hold) come from that measurement (`make power-margins`).
- The reset distribution (377 cells) keeps its masters: recovery at
  ss_100C_1v60 is +2.665 ns against +2.669 ns on release 1.2 and +1.803
  ns on the first ECO, removal at ff_n40C_1v95 +0.143 ns against +0.143 ns.
- Take-backs after routing start from a net's own change: 61 for slew and 87
  for antennas, against 243 on the first ECO, and no cell is held by a
  crowded-net rule (1,861 on the first ECO).
- The cause of the hold padding is traced on named paths
  (`runs/power_padding.rst`).
- The ECO stages share their route step, li1 clearing and limit report
  (`flow/scripts/eco_procs.tcl`), and release 1.2 rebuilds byte for byte.
- The frozen table's counts are checked against the two DEFs
  (`make power-frozen-check`), and the check failed once on a wrong count.
- The link-drop check covers every port, ports 0 and 2 dropping at the same
  word of a frame, and ports 1 and 3 dropping three words apart.

Open, in `signoff/pending`:

- The core tree's insertion delay, 3.505 ns on releases 1.5 and 1.3 against
  at most 3.5 ns at ss_100C_1v60. Traced from release 1.2 (3.497 ns): the
  power ECO rerouted nets beside the trunk from the root inverter (+5.5 fF)
  and routed the feed of the latest sink's clock gate again (+3.5 fF).
  With the trunk's coupling halved in a copy of the parasitics the tree
  read 3.445 ns; no layout change for it was made
  (`power_core_tree_insertion`).
- Three sets of three ports that a clairvoyant arbitration holds in the
  model may still drop 1 to 3 frames under the ranking of release 1.2. Their
  runs dropped none, but each runs at one timing only
  (`buffer_pressure_several_ports`).

Other deviations and weaknesses:

- Release 1.5's figures come from `make fix-eco`, its sign-off and the
  project's checks in the working checkout. The earlier stages were not
  built again after the ECO scripts changed: their stage records were
  renewed by hand, since the changes are off for them (the cone rules act
  only with `--reuse`, and the arbiter ECO keeps its four repair passes). A fresh clone of commit
  f24b559 rebuilt releases 1.1, 1.2 and 1.3 byte for byte (b26a084b,
  06d758f4, 7033f6f9); no fresh clone rebuilt release 1.4's or 1.5's layout,
  and the other three sign-off configurations were not run again.
- The bench on the mended copies (`make fix-sim`) was not run again for
  release 1.5, whose RTL and bench are release 1.4's; sign-off's bench check
  ran on them.
- The reach of a reused port copy (1,500 um per pF of its driver's maximum
  capacitance) comes from one measured net, and the stage's own timer still
  gives a net held by case analysis no slew; sign-off's slew check is what
  catches such a net.
- The FIFO and recovery ECO takes six repair passes where the arbiter ECO
  takes four; its fifth pass changed 4 cells and its sixth none.
- No bench run keeps a stream discarded in the age sweep's own slot for
  2048 ticks, so the sweep's visit of a discarded frame's entry is not
  covered, and the pipeline protocol model keeps the earlier rule that the
  sweep skips the slot's handle whatever the decision; it was not run again.
- The FIFO test at a link drop runs at RTL, where the reset reaches every
  write-side flop at once; the netlist's reset tree is covered only by the
  link-drop run. The last-word steps mostly show a fault as unknown outputs
  after a timing check rather than as a damaged frame, none of them
  delivered the cut frame whole, and only express frames are stepped there.
- `flow/fix_eco.mk` repeats the arbiter ECO's recipes for the patched
  copies, their synthesis, the layout step and the project checks with its
  own paths, and `eco_cones.py` reads a DEF's components as
  `eco_frozen.py` does; a shared make function and module were not written,
  so as to leave the earlier stages' inputs as they were.
- On release 1.2's RTL the bench's timeout case discards 64 of 128 frames,
  where the fault's description gave 41 to 45; the case sends its first
  frames later in the idle time than that description.
- The synthesized netlist has 56,016 standard cells (releases 1.4 and 1.5; 55,264
  in releases 1.2 and 1.3) against the 37,000 planned. The receive FIFO depth, the block's one sizing parameter, is
  already at its smallest (specification, section 12.1).
- The saving is small against the block: 161.54 to 160.98 mW (0.56 mW, 0.3 %) and 869,491 to 844,103 um2 of cell area (2.9 %). SRAMs, registers
  and clock trees take about 152 mW, which the ECO keeps.
- Hold slack at ff_n40C_1v95 is now +0.028 (func) and +0.030 (shift) ns at sign-off (release 1.2:
  +0.126 ns), by design of the measured margins; the stage's hold margins
  rest on release 1.2's layout, where the stage read at most 0.012 ns above
  sign-off.
- The frozen table excepts only the removed cells. Sign-off's placement
  check counts a cell resized in place as unchanged and fails an `except`
  name that matches no change, so the 8,855 resized cells are counted in a
  comment of the table, which `make power-frozen-check` holds to the DEFs;
  no frozen item holds their masters.
- The merged-net slew estimate kept 98 hold cells; in a trial run with a
  stricter bound only one removal went over the margin after routing, so the
  estimate overstates the slew where a removal joins a short net to a long
  one.
- One net with no change of the ECO on it (`eco_slew_net43483`) needed a
  diode after it was routed again because a resized cell stood over its li1.
- The ECO rerouted 18,773 nets, 1,349 of them only because their li1 lay
  under a resized cell. No goal bounds that figure.
- The re-implementation settings of the padding record (a smaller flow hold
  margin, a shift-mode hold exception on the scan flops' D pins with its
  proof, real minimum input delays) were not built.
- On the routed netlist seven of the eight `scan_out` bits are unknown
  after reset, since their chains end on registers without reset; the
  netlist reset check reports them as test data, and the integration notes
  say to ignore `scan_out` in functional operation.
- The release 1.1 ECO script keeps its own copy of the next-size procedure
  and route step, as released. The census scripts repeat some timing-session
  set-up of the clock scripts.
- The link-drop pairs drop the first port of a pair at word 2 (express) or
  word 9 (preemptable) only, and reject drops in the preamble, between
  fragments or on the last word; the pair check now leaves the write of
  the drop edge out of its same-edge comparison, which only the lagged pair
  at ff_n40C_1v95 needed.
- Mutants 9 and 16 survive as in release 1.1; the figures of section 11.8 for
  express frames of 192 words leave out a round-robin turn; each frame whose
  R-tag is stripped leaves one idle output cycle.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` of release 1.1,
`design` and `bench` of the arbiter ECO's configuration on the patched
copies, a read of the power ECO's configuration (`signoff validate`),
`design` and `bench` of the FIFO and recovery ECO's configuration on its
patched copies, that ECO's FIFO test at a link drop (`make fix-fifo-drop`), the
bench with its bound checks (`make sim`), the flow through placement, the
placed-design and floorplan checks, the equivalence check of the placed
netlist, `signoff run --early` on the placed DEF and the four-state reset
check. Its last run took 18 minutes on a fresh clone of commit 4e9f0c7
beside other runs (12 passed, 0 failed, with an empty HOME).

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make sim` | The testbench runs in Verilator, with the checks bound into the RTL |
| `make eco` | Synthesis, floorplan, placement, clock trees, routing, final stage and the ECO stage of release 1.1, to `build/flow/eco/frer.{def,gds,v}` |
| `make functional-eco` | The patched copies of RTL, bench and description (`eco/`), their synthesis and the functional ECO on the release 1.1 database, to `build/functional_eco/layout/frer.{def,gds,v}` |
| `make power-eco` | The power ECO on the release 1.2 database, to `build/power_eco/layout/frer.{def,gds,v}` |
| `make fix-eco` (or `make`) | The copies with the FIFO and recovery mends and their tests (`eco/fix_*.patch`), their synthesis and the ECO on the power ECO database, to `build/fix_eco/layout/frer.{def,gds,v}` |
| `make signoff` | All four layouts, the four sign-off configurations two at a time with `--record`, the scan shift check, reset check, clock report and link-drop run on the arbiter ECO layout, the hold cell count, frozen table check, scan shift check, netlist reset check, clock report and link-drop run on the power ECO layout, and the frozen table check, FIFO test, scan shift check, netlist reset check, clock report and link-drop run (with the last-word steps) on the FIFO and recovery ECO layout |
| `make fix-sim`, `make fix-sim-before` | The bench with the new runs on the mended RTL, and on release 1.2's RTL |
| `make fix-fifo-drop`, `make fix-fifo-drop-before` | The receive FIFO alone with a link drop at each write pointer, on the mended RTL and on release 1.2's |
| `make fix-frozen-check`, `make fix-frozen`, `make fix-handoff` | The FIFO and recovery ECO's frozen table against the DEFs, its copy into `signoff/`, and its hand-off views in `build/handoff_fix` |
| `make power-census` | Power by group and unit, setup slack and sizes of every gate, and every hold cell at both corners in both modes, on the release 1.2 layout after `make signoff` |
| `make power-groups`, `make power-hold-table` | Power by group on the power ECO layout from its sign-off run, and its kept hold cells by census group with their reasons |
| `make power-hold-cells` | Hold cells of the power ECO layout against the goal of at most 757 |
| `make power-margins` | The stage's worst endpoints of every view on the release 1.2 layout against sign-off's, after `make signoff` |
| `make power-frozen-check` | The committed frozen table of the power ECO against the two DEFs, its counts included |
| `make power-frozen`, `make eco-frozen` | Copy an ECO's frozen table into `signoff/` after a change of that ECO |
| `make power-handoff`, `make eco-handoff` | The hand-off views, model comparison and figures of an ECO layout in `build/handoff_power` or `build/handoff_eco` |
| `make eco-sim`, `make eco-sim-frozen` | The patched bench on the patched RTL, and on the frozen RTL |
| `make scan-flush` | Shift simulation through all eight scan chains |
| `make reset-check` | Four-state simulation from reset, no control output unknown |
| `make clock-report` | Insertion delay and skew of every tree at both corners, from sign-off parasitics |
| `make clock-levels` | Levels, leaf clusters, gate feeds and hold cells of the core tree, at the tree stage and routed |
| `make link-drop-timing` | Netlist simulation with SDF timing at both corners, `link_up` of each port, and of ports 0 and 2 and ports 1 and 3 at once, stepped across a write edge under express and preemptable frames, and of each port across the write of a frame's last word at FIFO write pointers 0 to 3 |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner and standalone SDC in `build/handoff`, checked |
| `make handoff-compare`, `make handoff-figures` | The models against the block's timing, and the figures of the integration notes |
| `make model` | The two protocol models (outside CI) |
| `make readme-picture` | The layout picture above |

Stages run again only when the content of their inputs changes. `build/` may
be a link to a folder elsewhere. In the release run of ca2e97c the three layouts were built in about 53 minutes (the power ECO stage 25), the sign-off runs of release 1.2 and of the power ECO took about 70 minutes each, and the power ECO's link-drop runs 32 minutes with the two corners side by side. The FIFO and recovery ECO stage took 16 minutes in release 1.5's run, its sign-off run about 78 minutes beside other runs, and its link-drop runs, with the last-word steps, about 75 minutes.

## Tools

- `signoff`, the sign-off command of the machine, which judges release 1.1
  against `signoff/frer.toml`, the arbiter ECO layout of release 1.2 against
  `signoff/frer_eco.toml`, the power ECO layout of release 1.3 against
  `signoff/frer_power.toml` and the FIFO and recovery ECO layout of release
  1.5 against `signoff/frer_fix.toml`, all with the specification's limits in
  `signoff/frer.limits.toml`. Open items stand in `signoff/pending`.
- GNU patch, which applies the ECO's patches.
- The synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs, are described in `tools/README.rst`.
- OpenROAD-flow-scripts and OpenROAD (stage scripts, pictures, timing
  reports, hand-off extraction and constraints), KLayout (GDS stream and
  hole fill), Verilator (testbench), rumur (protocol models, Debian package
  `rumur`), Python 3 and GNU make.

The block is flat, so there is no hierarchy to time flat.
