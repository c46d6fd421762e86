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

![Routed ECO layout of release 1.2 of the frer block](runs/frer_layout.png)

The specification is in `doc/plan.rst`, the ports and registers in
`doc/interface.rst`, the reset and clock-stop note in
`doc/reset_clock_stop.rst`, the integration notes in `doc/integration.rst`
and the release notes in `doc/release_notes.rst`.

## Status

Release 1.2 is the arbiter change of the specification's section 5.2
(ranking of ports under buffer pressure), brought into the routed database
of release 1.1 as a functional ECO. The frozen RTL, constraints, testbench
and design description of release 1.1 stay as they are, and `make` rebuilds
the release 1.1 database byte for byte (its ECO-stage DEF has the checksum
of the release 1.1 run, b26a084b). The change and the several-port runs are
patches in `eco/`, which `make` applies to copies, and the ECO stage
(`make functional-eco`) writes `build/functional_eco/layout/frer.{def,gds,v}`.
`signoff/frer.toml` judges release 1.1 and `signoff/frer_eco.toml` the ECO
layout, with the same limits.

Verdicts, from `make signoff` in a fresh clone of commit 3ce169d with an
empty build folder (`runs/signoff_release12.rst`):

- `signoff/frer.toml` on the release 1.1 layout rebuilt from the frozen
  files (ECO-stage DEF b26a084b): SIGNOFF PASS, 30 passed.
- `signoff/frer_eco.toml` on the ECO layout (DEF 06d758f4): SIGNOFF PASS,
  31 passed. The release run, `signoff run signoff/frer_eco.toml --release`
  in the same clone, gave SIGNOFF PASS, 32 passed, with all 462 recorded
  figures unchanged.

The project's checks on the ECO layout (scan shift, four-state reset, clock
trees, link-drop timing and hand-off views) pass as well, so release 1.2,
the layout of commit 3ce169d, is signed off. The repository holds no release
tags; the release notes name each release by its commit.

## Targets and measured results

The table gives each target of the specification and of the sign-off limits
against its measured figure on the ECO layout of release 1.2. "Release run"
is `signoff run signoff/frer_eco.toml --record` within `make signoff` in a
fresh clone of commit 3ce169d (`runs/signoff_release12.rst`), and the
project's checks come from the same `make signoff`. The SRAMs have typical
timing views only, so sign-off marks every path through them as an estimate;
the worst paths below pass no SRAM.

| Target | Limit | Measured on the ECO layout | Run, commit | State |
|---|---|---|---|---|
| Sign-off of the ECO configuration | SIGNOFF PASS | SIGNOFF PASS, 31 passed | Release run, 3ce169d | closed |
| Sign-off of release 1.1 rebuilt | SIGNOFF PASS | SIGNOFF PASS, 30 passed | Same `make signoff`, 3ce169d | closed |
| Setup, func, ss / tt / ff | at least 0 | +0.410 / +3.233 / +3.531 ns | Release run, 3ce169d | closed |
| Hold, func, ss / tt / ff | at least 0 | +0.464 / +0.223 / +0.129 ns | Release run, 3ce169d | closed |
| Recovery, func, ss / tt / ff | at least 0 | +2.669 / +4.408 / +5.116 ns | Release run, 3ce169d | closed |
| Removal, func, ss / tt / ff | at least 0 | +0.429 / +0.225 / +0.143 ns | Release run, 3ce169d | closed |
| Setup, shift, ss / tt / ff | at least 0 | +12.395 / +15.415 / +16.614 ns | Release run, 3ce169d | closed |
| Hold, shift, ss / tt / ff | at least 0 | +0.464 / +0.223 / +0.126 ns | Release run, 3ce169d | closed |
| Hold cells | none set | 1,409 (release 1.1: 1,403; the ECO added 6 at scan inputs) | Release run DEF, 3ce169d | closed |
| Power, workload run at tt_025C_1v80 | none set | 161.54 mW, of it 77.69 mW in the SRAMs (estimate) | Release run, 3ce169d | closed |
| Static IR drop | at most 3 % | 0.022 % (VSS) | Release run, 3ce169d | closed |
| Cells, cell area, utilization | at most 111,000 logic cells (`size`) | 81,952 placed, 54,492 logic cells, 869,491 um2, 49.61 % | Release run, 3ce169d | closed |
| Core tree at ss_100C_1v60 | insertion at most 3.5 ns, skew at most 0.6 ns | 3.497 ns, 0.460 ns (ff_n40C_1v95: 1.347, 0.198 ns) | `make eco-clock-report`, 3ce169d | closed |
| Receive trees at ss_100C_1v60 | at most 3.0 ns, 0.5 ns | 1.600 to 2.035 ns, at most 0.112 ns | `make eco-clock-report`, 3ce169d | closed |
| Throughput, workload at full offered load | output busy at most 79.9 %, 0 frames dropped | 49.69 % busy, 0 dropped | Release run (`goals`), 3ce169d | closed |
| Equivalence of ECO netlist, patched netlist and RTL | equal | pass (`equiv`); 0 of 17,115 register inputs differ in the cone comparison | Release run; ECO stage, 3ce169d | closed |
| Bench on the patched RTL, 12 runs | all pass, 0 frames dropped in the held cases | 12 of 12 pass | Release run (`bench`), 3ce169d | closed |
| Mutants on the patched bench | at least 85 %, control at least 70 % | 28 of 30 (93.3 %), control 20 of 20 | Release run, 3ce169d | closed |
| Frozen placement and tree (`frozen`) | within the `except` lists | pass; 557 cells out, 12 moved, 52 sinks added | Release run, 3ce169d | closed |
| ECO size | cells added at most 3351, nets rerouted at most 5585 | 2,183 cells, 4,626 nets | Release run (`goals`), 3ce169d | closed |
| Routing, DRC, LVS | clean | 0 violations, 0 opens, 0 shorts; DRC and LVS clean | Release run, 3ce169d | closed |
| Scan shift, 8 chains | flush passes | pass, 1871 shifts | `make eco-scan-flush`, 3ce169d | closed |
| Four-state reset check | no control output unknown | pass | `make eco-reset-check`, 3ce169d | closed |
| Link-drop timing on the ECO netlist | pass | pass, 8 of 8 runs (ports 0 and 3, both classes, both corners) | `make eco-link-drop-timing`, 3ce169d | closed |
| Hand-off views of the ECO layout | check passes | pass, 14 of 14 views; models within 11.4 ps | `make eco-handoff`, 7da6738 (same ECO DEF) | closed |

## Closed and open

Closed in release 1.2:

- Several ports under buffer pressure at once: the arbiter ranks the ports
  nearest to a drop, every set that the specification says is held passes
  its run with 0 frames dropped, and the sets that no arbitration can hold
  are stated in section 11.8 with their figures. The bench also drives the
  three-port sets that the ranking may drop, the express frame of 160 words,
  a link drop on a ranked port and the ranking's tie-break
  (`runs/pressure_bench.rst`).
- The ECO layout routes clean. The global placer spreads the new cells,
  repair resizes slew drivers within its passes, nets with li1 under new,
  moved or resized cells are routed again, no step follows routing, and the
  stage fails on any router violation or unreached pin
  (`runs/eco_arbiter.rst`, section 4).
- The core tree keeps its release 1.1 insertion (3.497 ns), since new
  registers join only leaves at least 0.15 ns ahead of their tree's latest.

Open, in `signoff/pending`:

- Three sets of three ports that a clairvoyant arbitration holds in the
  model may still drop 1 to 3 frames under the ranking. Their runs dropped
  none, but each runs at one timing only (`buffer_pressure_several_ports`).

Other deviations and weaknesses:

- The run of the 160-word express case lost 9 frames against the "about 5"
  that section 11.8 first gave. The count had left out a round-robin turn
  taken before either port is ranked; the section now gives up to 12, and
  its figures for express frames of 192 words leave that turn out still.
- Mutants 9 and 16 survive as in release 1.1.
- The arbiter region's global-route congestion fell by only a sixth with the
  new placement (545 congested gcells there against 24 on release 1.1, all
  with free tracks), and a net that the detailed router moved to make way
  came back 3.18 times longer.
- The ECO stage's own list of hold cells omits the four of its repair on
  placement; the release record lists all six.
- The stage and the release 1.1 ECO script each hold a copy of the
  next-size procedure, and the stage and the route check each walk a
  net's wire shapes; they were not factored out, to leave the frozen script
  as released.
- The flow's repair at the tree stage pads hold beyond what sign-off needs
  on some lane registers (release 1.1, not traced).
- Each frame whose R-tag is stripped leaves one idle output cycle, and a run
  of more than 8 discarded copies in one turn leaves the output idle for 4
  cycles per further discard.
- The link-drop timing run drops ports 0 and 3 only, one at a time.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` of release 1.1,
`design` and `bench` of the ECO configuration on the patched copies, the bench with
its bound checks (`make sim`), the flow through placement, the placed-design
and floorplan checks, the equivalence check of the placed netlist, `signoff
run --early` on the placed DEF and the four-state reset check. Its last run
took 14 minutes on a fresh clone of commit 3ce169d beside a sign-off run
(9 passed, 0 failed, with an empty HOME).

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make sim` | The testbench runs in Verilator, with the checks bound into the RTL |
| `make eco` (or `make`) | Synthesis, floorplan, placement, clock trees, routing, final stage and the ECO stage, to `build/flow/eco/frer.{def,gds,v}` |
| `make functional-eco` | The patched copies of RTL, bench and description (`eco/`), their synthesis and the functional ECO on the release 1.1 database, to `build/functional_eco/layout/frer.{def,gds,v}` |
| `make signoff` | `make eco` and `make functional-eco`, both sign-off configurations side by side with `--record`, then the scan shift check, the reset check, the clock-tree report and the link-drop timing run on the ECO layout |
| `make eco-sim`, `make eco-sim-frozen` | The patched bench on the patched RTL, and on the frozen RTL |
| `make eco-frozen` | Copies the ECO's frozen table into `signoff/` after a change of the ECO |
| `make eco-handoff` | The hand-off views, model comparison and figures of the ECO layout in `build/handoff_eco` |
| `make scan-flush` | Shift simulation through all eight scan chains |
| `make reset-check` | Four-state simulation from reset, no control output unknown |
| `make clock-report` | Insertion delay and skew of every tree at both corners, from sign-off parasitics |
| `make clock-levels` | Levels, leaf clusters, gate feeds and hold cells of the core tree, at the tree stage and routed |
| `make link-drop-timing` | Netlist simulation with SDF timing at both corners, `link_up` of ports 0 and 3 stepped across a write edge under express and preemptable frames |
| `make handoff` | GDS, LEF, netlists, SPEF and Liberty per corner and standalone SDC in `build/handoff`, checked |
| `make handoff-compare`, `make handoff-figures` | The models against the block's timing, and the figures of the integration notes |
| `make model` | The two protocol models (outside CI) |
| `make readme-picture` | The layout picture above |

Stages run again only when the content of their inputs changes. `build/` may
be a link to a folder elsewhere. A full `make signoff` of release 1.2 took
114 minutes on 8 cores a configuration beside other runs (17 to build both
layouts, 73 for the two sign-off runs side by side, then the project's
checks), and `make eco-handoff` 22.

## Tools

- `signoff`, the sign-off command of the machine, which judges release 1.1
  against `signoff/frer.toml` and the ECO layout against
  `signoff/frer_eco.toml`, both with the specification's limits in
  `signoff/frer.limits.toml`. Open items stand in `signoff/pending`.
- GNU patch, which applies the ECO's patches.
- The synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs, are described in `tools/README.rst`.
- OpenROAD-flow-scripts and OpenROAD (stage scripts, pictures, timing
  reports, hand-off extraction and constraints), KLayout (GDS stream and
  hole fill), Verilator (testbench), rumur (protocol models, Debian package
  `rumur`), Python 3 and GNU make.

The block is flat, so there is no hierarchy to time flat.
