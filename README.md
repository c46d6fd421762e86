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

![Routed layout of the frer block](runs/frer_layout.png)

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

Verdicts:

- `signoff/frer.toml` on the release 1.1 layout rebuilt from the frozen
  files: SIGNOFF PASS, 31 passed (`runs/runs.csv`, row `signoff_rebuilt11`).
- `signoff/frer_eco.toml` on the ECO layout: **not signed off**. The
  deciding run failed `routing` and `lvs` on two li1 shorts at a driver that
  the ECO's finishing step resized in place; the other 19 checks passed
  (`runs/signoff_eco12.rst`). Release 1.2 is therefore not released: no
  `--release` run, no fresh-clone `make signoff` of both configurations and
  no tag `v1.2` were made.

## Targets and measured results

The table gives each target of the specification and of the sign-off limits
against its measured figure on the ECO layout of release 1.2, with the run
and commit that gave it. "ECO run" is `signoff run signoff/frer_eco.toml
--record` on the ECO layout built from commit b69cc4f (`runs/signoff_eco12.rst`).
Runs are recorded in `runs/`, and their table is `runs/runs.csv`. The SRAMs
have typical timing views only, so sign-off marks every path through them as
an estimate; the worst setup and hold paths below pass no SRAM unless said.

| Target | Limit | Measured on the ECO layout | Run, commit | State |
|---|---|---|---|---|
| Sign-off of the ECO configuration | SIGNOFF PASS | failed `routing`, `lvs`; 19 checks pass | ECO run, b69cc4f | open |
| Equivalence of ECO netlist, patched netlist and RTL | equal | pass (`equiv`), 0 of 17,115 register inputs differ in the cone comparison | ECO run; functional ECO run 4, b69cc4f | closed |
| Bench on the patched RTL, 12 runs | all pass, 0 frames dropped in the held cases | 12 of 12 pass | ECO run (`bench`), b69cc4f | closed |
| Frozen placement and tree (`frozen`) | within the `except` lists | pass; 557 cells out, 13 moved, 52 sinks added | ECO run, b69cc4f | closed |
| ECO size | cells added at most 3351, nets rerouted at most 5585 | pass (`size`) | ECO run, b69cc4f | closed |
| Core tree at ss_100C_1v60 | insertion at most 3.5 ns, skew at most 0.6 ns | 3.501 ns, 0.460 ns | `make eco-clock-report`, b69cc4f | open (1 ps over) |
| Receive trees at ss_100C_1v60 | at most 3.0 ns, 0.5 ns | 1.600 to 2.035 ns, at most 0.112 ns | `make eco-clock-report`, b69cc4f | closed |
| Scan shift, 8 chains | flush passes | pass | `make eco-scan-flush`, b69cc4f | closed |
| Four-state reset check | no control output unknown | pass | `make eco-reset-check`, b69cc4f | closed |
| Link-drop timing on the ECO netlist | pass | not run | none | open |
| Hand-off views of the ECO layout | check passes | pass; models within 2.7 ps | `make eco-handoff`, b69cc4f | closed |

The layout picture above is of release 1.1. The slack, power and IR figures
of the ECO run were read from its log, which did not survive a lost build
folder, and are not repeated here; release 1.1's figures stand in
`doc/release_notes.rst`, section 7.

## Closed and open

Closed in release 1.2:

- Several ports under buffer pressure at once: the arbiter ranks the ports
  nearest to a drop, every set that the specification says is held passes
  its run with 0 frames dropped, and the sets that no arbitration can hold
  are stated in section 11.8 with their figures (three or four page-waste
  ports, page waste twice with own long frame, two or more ports with a long
  express frame ahead of a passed-over frame, four ports in most mixes). The
  bench's several-port groups and their figures before and after are in
  `runs/pressure_bench.rst`.

Open, with its figure in `signoff/pending`:

- Sign-off of the ECO layout (`frer_eco:routing`, `frer_eco:lvs`): two li1
  shorts where the finishing step resized a driver in place and rerouted
  only that driver's nets; the nets whose wires lie under the new outline
  are found, but the step is not yet changed (`runs/signoff_eco12.rst`).
- Core tree insertion on the ECO layout, 3.501 ns against 3.5 ns
  (`eco_core_insertion_delay`).
- Link-drop timing run on the ECO netlist, not run.
- Release of 1.2: `--release`, fresh-clone `make signoff` and tag not made.

- Three sets of three ports that a clairvoyant arbitration holds in the
  model still drop 1 to 3 frames under the ranking (page waste twice with
  express wait, page waste with own long frame twice, and page waste, own
  long frame and express wait), and no run drives them
  (`runs/pressure_cases.rst`).

Other deviations and weaknesses:

- A new mutant survives on the patched bench: mutant 29 inverts
  `use_express` in the tie-break of the ranking (a frame of 1024 bytes or
  more first at equal headroom). No run puts two ranked ports at equal
  headroom with heads of both classes, so the tie-break has no test; it
  needs a directed run. Mutants 9 and 16 survive as in release 1.1.
- The ECO stage's placement puts the new cells at the centre of their
  neighbours in a congested part of the arbiter; the incremental router
  reroutes nets round them (up to 2.4 times longer on an untouched net), and
  the finishing step resizes two drivers to keep their slews under the limit
  (`runs/eco_arbiter.rst`).
- The several-port runs estimate descriptors at the pins, do not bound the
  pressured ports' own waits, and use one size per case; the case of an
  express frame of 160 words has no run (design review P1).
- The core tree met its target by 3 ps on release 1.1; the ECO adds 52
  sinks to its leaves (clock report in the table).
- The flow's repair at the tree stage pads hold beyond what sign-off needs
  on some lane registers (release 1.1, not traced).
- Each frame whose R-tag is stripped leaves one idle output cycle, and a run
  of more than 8 discarded copies in one turn leaves the output idle for 4
  cycles per further discard.
- The link-drop timing run drops ports 0 and 3 only, one at a time.
- The timing models' `reg_rdata` maxima lay 5 to 11 ps later than the block
  on release 1.1; the cause was not traced.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants` of release 1.1,
`design` and `bench` of the ECO configuration on the patched copies, the bench with
its bound checks (`make sim`), the flow through placement, the placed-design
and floorplan checks, the equivalence check of the placed netlist, `signoff
run --early` on the placed DEF and the four-state reset check. Its last run
took 12 minutes on commit 7cd770b (8 passed, 0 failed, with an empty HOME).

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
be a link to a folder elsewhere. A full `make signoff` took 122
minutes on 8 cores beside other runs (its sign-off run about 75), and
`make handoff` with its comparison and figures 32.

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
