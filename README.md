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

![Routed power ECO layout of release 1.3 of the frer block](runs/frer_layout.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the reset and clock-stop note in
`doc/reset_clock_stop.rst`, the integration notes in `doc/integration.rst`
and the release notes in `doc/release_notes.rst`.

## Status

Release 1.3 takes back power and area that sign-off does not need, as a
post-route ECO on the routed database of release 1.2. The RTL, constraints,
testbench, design description and patches of release 1.2 stay as they are,
and `make` rebuilds release 1.1 (ECO-stage DEF b26a084b) and release 1.2
(ECO DEF 06d758f4) byte for byte. The power ECO (`make power-eco`,
`flow/scripts/power_eco.tcl`) starts from the release 1.2 ECO database and
writes `build/power_eco/layout/frer.{def,gds,v}` (DEF md5 7033f6f9). It took out 837 hold cells, gave 182 of the kept ones a
shorter delay cell and gave 8,673 gates a smaller size in place. It times
every change on parasitics extracted as sign-off extracts them, in both
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with margins measured
against sign-off, keeps the clock and reset distributions as they are, and
cures the antennas of its routes before timing is read
(`runs/power_eco2.rst`). The first power ECO of commit c855fd9 missed the
cell-area goal by 426 um2 (`runs/power_eco.rst`,
`runs/signoff_release13.rst`). The census that set the goals is in
`runs/power_census.rst`, `runs/power_hold_census.rst` and
`runs/power_padding.rst`. `signoff/frer.toml` judges release 1.1,
`signoff/frer_eco.toml` release 1.2 and `signoff/frer_power.toml` the power
ECO layout, all with the same limits.

Verdicts, from `make signoff` in a fresh clone of commit ca2e97c with an
empty build folder (`runs/signoff_release13b.rst`):

- `signoff/frer.toml` on release 1.1 rebuilt (ECO-stage DEF b26a084b):
  SIGNOFF PASS, 30 passed. (The run of this configuration in the release run
  of c855fd9 ended with that session before its verdict.)
- `signoff/frer_eco.toml` on release 1.2 rebuilt (ECO DEF 06d758f4):
  SIGNOFF PASS, 31 passed.
- `signoff/frer_power.toml` on the power ECO layout (DEF 7033f6f9): SIGNOFF
  PASS, 31 passed, all three goals met (cell area 844,103 um2, power
  160.98 mW, hold cells 646). `signoff run signoff/frer_power.toml --release`
  in the same clone: SIGNOFF PASS, 32 passed, with `lock` and `record`.

Release 1.3 is nevertheless **not signed off**: the project's clock report
on the power ECO layout reads the core tree's insertion delay at
ss_100C_1v60 as 3.505 ns against the specification's 3.5 ns
(`power_core_tree_insertion` in `signoff/pending`), and `make signoff`
failed for it. Every other project check passed. Release 1.2 (commit
3ce169d) stays the signed-off release. The repository holds no release
tags; the release notes name each release by its commit.

## Targets and measured results

The table gives each target of the specification, of the sign-off limits and
of the ECO's goals against its measured figure on the power ECO layout, on
the first power ECO's layout (release run of c855fd9) and on release 1.2
(ECO DEF 06d758f4). "Release run" is `make signoff` in a fresh clone of
commit ca2e97c with `--record` (`runs/signoff_release13b.rst`), which judged
both release 1.2 and the power ECO layout; the first ECO's figures come from
the release run of c855fd9 (`runs/signoff_release13.rst`). Slack figures are
sign-off's worst checks per mode and corner. The SRAMs have typical timing
views only, so paths through them and their power are estimates.

| Target | Limit or goal | Power ECO layout | First power ECO | Release 1.2 | Run, commit | State |
|---|---|---|---|---|---|---|
| Sign-off of the power ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 31 passed; release bars 32 passed | SIGNOFF FAIL (goals) |  | Release run, ca2e97c | closed |
| Sign-off of release 1.2 and 1.1 rebuilt | SIGNOFF PASS |  |  | frer_eco PASS 31 passed; frer PASS 30 passed | Release run, ca2e97c | closed |
| Power at the workload (tt_025C_1v80) | at most 161.26 mW (goal) | 160.98 mW | 161.02 mW | 161.54 mW | Release run, ca2e97c | closed |
| Power: SRAMs (estimate), clock trees, registers, clock gates | none | 77.69, 29.92, 44.64, 0.10 mW | 77.69, 29.92, 44.64, 0.10 mW | 77.69, 29.90, 44.66, 0.10 mW | `make power-groups` on the release run, ca2e97c | closed |
| Power: hold cells, other delay cells, buffers and inverters, other gates | none | 0.180, 0.027, 6.431, 1.988 mW | 0.192, 0.031, 6.456, 1.996 mW | 0.311, 0.033, 6.811, 2.032 mW | `make power-groups` on the release run, ca2e97c | closed |
| Hold cells (`make power-hold-cells`) | at most 757 (goal) | 646 | 743 | 1,483 | Release run, ca2e97c | closed |
| Cell area | at most 845,574 um2 (goal) | 844,103 um2 | 846,000 um2 | 869,491 um2 | Release run, ca2e97c | closed |
| Standard cells after synthesis | about 37,000 (planned) | 55,264 | 55,264 | 55,264 | Release run, ca2e97c | missed |
| Placed cells, utilization | at most 111,000 logic cells (`size`) | 81,116, 49.26 % | 81,450, 49.29 % | 81,952, 49.61 % | Release run, ca2e97c | closed |
| Cells removed, resized, added, moved | within the frozen table | 837, 8,855, 0, 0 | 740, 8,396, 228, 0 |  | Release run, ca2e97c | closed |
| Nets rerouted | none | 18,773 | 17,645 |  | Stage log, ca2e97c | closed |
| Setup, func, ss / tt / ff | at least 0 | +0.188 / +3.305 / +3.578 ns | +0.442 / +3.303 / +3.577 ns | +0.410 / +3.233 / +3.531 ns | Release run, ca2e97c | closed |
| Hold, func, ss / tt / ff | at least 0 | +0.265 / +0.068 / +0.028 ns | +0.429 / +0.132 / +0.072 ns | +0.464 / +0.223 / +0.129 ns | Release run, ca2e97c | closed |
| Recovery, func, ss / tt / ff | at least 0 | +2.665 / +4.406 / +5.116 ns | +1.803 / +3.990 / +4.865 ns | +2.669 / +4.408 / +5.116 ns | Release run, ca2e97c | closed |
| Removal, func, ss / tt / ff | at least 0 | +0.427 / +0.224 / +0.143 ns | +0.386 / +0.203 / +0.127 ns | +0.429 / +0.225 / +0.143 ns | Release run, ca2e97c | closed |
| Setup, shift, ss / tt / ff | at least 0 | +12.266 / +15.368 / +16.591 ns | +11.880 / +15.175 / +16.474 ns | +12.395 / +15.415 / +16.614 ns | Release run, ca2e97c | closed |
| Hold, shift, ss / tt / ff | at least 0 | +0.343 / +0.049 / +0.030 ns | +0.429 / +0.063 / +0.056 ns | +0.464 / +0.223 / +0.126 ns | Release run, ca2e97c | closed |
| Core tree at ss_100C_1v60 | insertion at most 3.5 ns, skew at most 0.6 ns | 3.505 ns, 0.462 ns (ff_n40C_1v95: 1.349, 0.196 ns) | 3.478 ns, 0.447 ns | 3.497 ns, 0.460 ns | `make power-clock-report` in the release run, ca2e97c | open |
| Receive trees at ss_100C_1v60 | at most 3.0 ns, 0.5 ns | 1.601 to 2.052 ns, at most 0.114 ns | 1.601 to 2.036 ns, at most 0.114 ns | 1.600 to 2.035 ns, at most 0.112 ns | `make power-clock-report` in the release run, ca2e97c | closed |
| Static IR drop | at most 3 % | 0.021 % | 0.021 % | 0.022 % | Release run, ca2e97c | closed |
| Routing, DRC, LVS, antennas | clean | 0 violations, DRC and LVS clean | clean | clean | Release run, ca2e97c | closed |
| Equivalence with the patched RTL | equal | pass (`equiv`) | pass | pass | Release run, ca2e97c | closed |
| Throughput, workload at full offered load | output busy at most 79.9 %, 0 frames dropped | 49.69 % busy, 0 dropped | same | same | Release run, ca2e97c | closed |
| Scan shift, 8 chains | flush passes | pass, 1871 shifts | pass | pass | `make power-scan-flush`, ca2e97c | closed |
| Four-state reset check, routed netlist | no control output unknown | pass; `scan_out` reported as test data | pass | pass (RTL) | `make power-reset-check`, ca2e97c | closed |
| Link-drop timing, every port and two pairs | pass | pass, 24 of 24 runs (ports 0 to 3, ports 0 and 2, ports 1 and 3 three words apart; both kinds, both corners) | 20 of 20 | 8 of 8 (ports 0 and 3) | `make power-link-drop-timing`, ca2e97c | closed |
| Hand-off views | check passes | pass, 14 of 14; models within 11.1 ps (ss), 6.0 ps (tt), 2.7 ps (ff) | 14 of 14, within 11.1 ps | 14 of 14, within 11.4 ps | `make handoff-compare` on the release run's layout, ca2e97c | closed |

## Closed and open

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

- The core tree's insertion delay on the power ECO layout, 3.505 ns against
  at most 3.5 ns at ss_100C_1v60. The ECO keeps every clock cell's master,
  but routed 121 clock nets again whose li1 lay near a resized cell; the
  latest sink's path is not traced (`power_core_tree_insertion`).
- Three sets of three ports that a clairvoyant arbitration holds in the
  model may still drop 1 to 3 frames under the ranking of release 1.2. Their
  runs dropped none, but each runs at one timing only
  (`buffer_pressure_several_ports`).

Other deviations and weaknesses:

- The synthesized netlist has 55,264 standard cells against the 37,000
  planned. The receive FIFO depth, the block's one sizing parameter, is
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
copies, a read of the power ECO's configuration (`signoff validate`), the
bench with its bound checks (`make sim`), the flow through placement, the
placed-design and floorplan checks, the equivalence check of the placed
netlist, `signoff run --early` on the placed DEF and the four-state reset
check. Its last run took 14 minutes on a fresh clone of commit ca2e97c
beside a release build (10 passed, 0 failed, with an empty HOME).

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make sim` | The testbench runs in Verilator, with the checks bound into the RTL |
| `make eco` | Synthesis, floorplan, placement, clock trees, routing, final stage and the ECO stage of release 1.1, to `build/flow/eco/frer.{def,gds,v}` |
| `make functional-eco` | The patched copies of RTL, bench and description (`eco/`), their synthesis and the functional ECO on the release 1.1 database, to `build/functional_eco/layout/frer.{def,gds,v}` |
| `make power-eco` (or `make`) | The power ECO on the release 1.2 database, to `build/power_eco/layout/frer.{def,gds,v}` |
| `make signoff` | All three layouts, the three sign-off configurations two at a time with `--record`, the scan shift check, reset check, clock report and link-drop run on the arbiter ECO layout, and the hold cell count, scan shift check, netlist reset check, clock report and link-drop run (every port and a pair) on the power ECO layout |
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
| `make link-drop-timing` | Netlist simulation with SDF timing at both corners, `link_up` of each port, and of ports 0 and 2 and ports 1 and 3 at once, stepped across a write edge under express and preemptable frames |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner and standalone SDC in `build/handoff`, checked |
| `make handoff-compare`, `make handoff-figures` | The models against the block's timing, and the figures of the integration notes |
| `make model` | The two protocol models (outside CI) |
| `make readme-picture` | The layout picture above |

Stages run again only when the content of their inputs changes. `build/` may
be a link to a folder elsewhere. In the release run of ca2e97c the three layouts were built in about 53 minutes (the power ECO stage 25), the sign-off runs of release 1.2 and of the power ECO took about 70 minutes each, and the power ECO's link-drop runs 32 minutes with the two corners side by side.

## Tools

- `signoff`, the sign-off command of the machine, which judges release 1.1
  against `signoff/frer.toml`, the arbiter ECO layout of release 1.2 against
  `signoff/frer_eco.toml` and the power ECO layout of release 1.3 against
  `signoff/frer_power.toml`, all with the specification's limits in
  `signoff/frer.limits.toml`. Open items stand in `signoff/pending`.
- GNU patch, which applies the ECO's patches.
- The synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs, are described in `tools/README.rst`.
- OpenROAD-flow-scripts and OpenROAD (stage scripts, pictures, timing
  reports, hand-off extraction and constraints), KLayout (GDS stream and
  hole fill), Verilator (testbench), rumur (protocol models, Debian package
  `rumur`), Python 3 and GNU make.

The block is flat, so there is no hierarchy to time flat.
