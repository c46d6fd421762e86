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

Release 1.1 is the layout built from commit 34ab87d. `make signoff` from a
fresh clone of that commit with an empty build folder gave
**SIGNOFF PASS** (30 checks passed, `lock` included, 4 not applicable) with
`--record`, and its figures are in `runs/signoff.csv`
(`runs/signoff_release11.rst`). `signoff run signoff/frer.toml --release`
on the same layout gave **SIGNOFF PASS** (31 passed, 3 not applicable), with
all 62 recorded items unchanged.
The project's own checks pass on that layout: the clock report, the scan
shift check, the four-state reset check and the link-drop timing run. One
item of the specification stays open without a run (several ports under
buffer pressure at once, section 11.8), and `signoff/pending` lists it. Later
commits change documents, records, the clock report scripts and one comment
of the pre-tree hook only, and the tag `v1.1` marks the last commit of the
release.

## Targets and measured results

The table gives each target of the specification and of the sign-off limits
against its measured figure, with the run and commit that gave it. "Release
run" is `make signoff` from a fresh clone of commit 34ab87d (release 1.1).
Runs are recorded in `runs/`, and their table is `runs/runs.csv`. The SRAMs
have typical timing views only, so sign-off marks every path through them as
an estimate; the worst setup and hold paths below pass no SRAM, and the
worst path through one is given beside them.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Standard cells | about 55,000 (limit 74,000) | 55,236 after synthesis, 80,311 placed with taps, trees and repair | release run, 34ab87d | closed |
| Outline | die fixed at RTL freeze, 7,651,000 to 7,652,500 um2 | 2425.12 x 3155.20 um, 7,651,739 um2 | release run, 34ab87d | closed |
| Utilization at the start | 46 % | 45.91 % (49.46 % after the ECO) | `make ci`, 32c9407 (same design as 34ab87d); release run | closed |
| Output use at full line rate | under 80 % (goal 79.9) | 49.69 % at 100 % offered load, 0 frames dropped | bench `workload`, release run, 34ab87d | closed |
| Decision interval, back-to-back frames of one stream | 4 cycles | 4 | bench `back_to_back`, release run, 34ab87d | closed |
| Buffer in the long-wait patterns | 64 pages, no drop | 44 / 45 / 45 / 50 pages, 0 dropped | bench `long_wait`, release run, 34ab87d | closed |
| Page waste behind a preempted frame (section 11.8) | no drop, at most 57 pages | 0 dropped, 54 pages (41 dropped before the pressure rule) | bench `page_waste`, release run, 34ab87d | closed |
| Short frames behind a long frame of their own port | no drop, 16 descriptors | 0 dropped, 13 frames held (52 dropped before) | bench `own_long_frame`, release run, 34ab87d | closed |
| Express frames ahead of a waiting preemptable frame | no drop, 16 descriptors | 0 dropped, 12 frames held (17 dropped before) | bench `express_wait`, release run, 34ab87d | closed |
| Several ports under buffer pressure at once (section 11.8) | no drop | no run | none | **open** |
| 40 clock stops at full load in under 50,000 cycles | no loss, corruption or duplicate | passes on RTL and both netlists | bench `clock_stop`, gate-level sign-off, release run, 34ab87d | closed |
| Placed slack per clock, ss_100C_1v60, ideal clocks | at least -0.64 ns core | core +1.508, rx +5.655 to +6.715, mgmt +11.970 ns, hold +0.061 ns | `make place`, 34ab87d (placement identical to 6b254fd) | closed |
| Setup, both modes, ss and ff | 0 | +1.076 ns worst (func, ss_100C_1v60, lane register to register, no SRAM on the path); through an SRAM +1.252 ns, an estimate | release run, 34ab87d | closed |
| Hold, both modes, ss and ff | 0 | +0.127 ns worst (shift, ff_n40C_1v95, register port, no SRAM on the path); no path through an SRAM among the worst reported | release run, 34ab87d | closed |
| Recovery and removal on every asynchronously reset flop | met at both corners | met, removal +0.141 ns worst (ff_n40C_1v95) | release run, 34ab87d | closed |
| Core tree insertion delay | 3.5 ns | 3.497 ns at ss_100C_1v60 (3.922 ns on release 1.0) | `make clock-report`, release run, 34ab87d | closed |
| Core tree skew, SRAM clock pins included | 0.6 ns | 0.460 ns | `make clock-report`, release run, 34ab87d | closed |
| Receive tree insertion delay and skew | 3.0 ns, 0.5 ns | 2.035 ns, 0.112 ns worst | `make clock-report`, release run, 34ab87d | closed |
| Static IR drop per rail | 3 % | 0.022 % (supplies ideal at the block's met5 pins) | release run, 34ab87d | closed |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna violations | release run, 34ab87d | closed |
| Line and branch coverage | 90 % | 98.84 % and 98.28 % | release run, 34ab87d | closed |
| Mutants caught | sign-off bar (26 of 30, 14 of 20) | 28 of 30, control 20 of 20 | release run, 34ab87d | closed |
| Scan shift through eight chains, links down and toggling | every chain passes | 8 of 8 on the ECO netlist | `make scan-flush`, release run, 34ab87d | closed |
| Four-state reset check | no control output unknown | pass | `make reset-check`, release run, 34ab87d | closed |
| Link drop across a write edge with SDF timing | no replay, no unknown output | 8 of 8 runs pass (ports 0 and 3, express and preemptable frames, both corners), 255 to 748 steps each | `make link-drop-timing`, release run, 34ab87d | closed |
| Timing models against the block | the block's own timing | setup, hold and clock latency equal to 0.1 ps; output maxima up to 11.3 ps later (`reg_rdata`, ss), minima up to 3.8 ps earlier | `make handoff-compare`, release run folder, 34ab87d | closed |
| Power at the workload | none | 161.02 mW at tt_025C_1v80, 77.69 mW of it in the SRAMs and 29.73 mW in the clock trees | release run, 34ab87d | recorded |

## Closed and open

Closed in release 1.1:

- The core clock tree meets 3.5 ns at ss_100C_1v60 (3.497 ns, skew
  0.460 ns), against 3.922 ns on release 1.0. The cause on release 1.0 lay in
  the tree builder's own choice of leaves and first branch point, which moved
  with the netlist, in gate-tap buffers that spread the root net until the
  router buffered it, and in slow gate feeds. The pre-tree hook now sets the
  leaves (derived in the plan, clocking section), every trunk level is
  routed at double width and spacing, no gate taps the root, and the gate
  feeds use clkinv_16 (`runs/cts_fixed_leaves.rst`). The layout holds 1,403
  hold cells against 2,354.
- The timing model of `reg_rdata[29]` agrees with the block (1.46 ns off on
  release 1.0, where one buffer drove that port and `scan_out[7]`;
  `runs/handoff_models.rst`).
- The testbench is held equal to release 1.0 by sign-off's `lock` check,
  which passes in CI.

Open, with its figure in `signoff/pending`:

- With two or more ports under buffer pressure at once, the specification
  (section 11.8) states cases that can need more than 64 pages or 16
  descriptors. No run drives them.

Other deviations and weaknesses:

- The core tree meets its target by 3 ps. The levels above the leaves are
  still the builder's, timed against the data paths, and a change of the
  netlist can move them; every scripted top that was tried came out later.
- The flow's repair at the tree stage pads hold beyond what sign-off needs
  on some lane registers: the worst setup path ends behind 6 hold cells
  (3.859 ns at ss), and on release 1.0 sign-off's worst hold path into the
  worst setup endpoint had 1.37 ns to spare. The path in the flow's
  constraints that asks for the padding was not traced.
- The design has 55,236 cells after synthesis, against the 37,000 first
  planned and the 55,000 of the corrected plan, within the limit of 74,000.
- Each frame whose R-tag is stripped leaves one idle output cycle, and a run
  of more than 8 discarded copies in one turn leaves the output idle for 4
  cycles per further discard. At full load the output is 49.69 % busy.
- Two mutants survive sign-off. Mutant 16 (`open_word[5]` of the buffer
  manager stuck at 0) changes only while a preemptable word is written inside
  an express frame, which a check bound into the RTL simulation watches in
  every run of `make sim`. Mutant 9 inverts port 1's receive clock at one
  input of its clock mux. Within the interface document's 7.2 ns input budget
  and a 50 % duty cycle the data is already valid at the falling edge, so no
  bench that keeps to the document can catch it (`runs/signoff_release.rst`).
- The check of preemptable writes inside express frames runs in `make sim`
  and CI only, because sign-off's bench may not reach inside the design.
- The directed runs check the order between ports that section 5.2 gives,
  which the interface document leaves free to users of the output, and the
  descriptors in use are estimated at the pins. `own_long_frame` has 13
  cycles of setup margin.
- The link-drop timing run drops ports 0 and 3 only, one at a time with the
  other ports idle, and cuts a preemptable frame only inside its
  continuation fragment. The drop's phase against the core clock is not
  chosen.
- The timing models' `reg_rdata` maxima lie 5 to 11 ps later than the block
  at ss_100C_1v60, where release 1.0 kept them within 5 ps; the cause was not
  traced.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
checks `lock`, `design`, `bench`, `coverage` and `mutants`, the bench with
its bound checks (`make sim`), the flow through placement, the placed-design
and floorplan checks, the equivalence check of the placed netlist, `signoff
run --early` on the placed DEF and the four-state reset check. Its last run
took 12 minutes on commit 7cd770b (8 passed, 0 failed, with an empty HOME).

| Target | What it does |
|---|---|
| `make ci` | The checks above |
| `make sim` | The testbench runs in Verilator, with the checks bound into the RTL |
| `make eco` (or `make`) | Synthesis, floorplan, placement, clock trees, routing, final stage and the ECO stage, to `build/flow/eco/frer.{def,gds,v}` |
| `make signoff` | `make eco`, the full sign-off with `--record`, the scan shift check on the ECO netlist, the reset check, the clock-tree report and the link-drop timing run |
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

- `signoff`, the sign-off command of the machine, which judges the design
  against `signoff/frer.toml` and the specification's limits in
  `signoff/frer.limits.toml`. Open items stand in `signoff/pending`.
- The synthesis, place-and-route, simulation and equivalence tools, with their
  versions and the step each runs, are described in `tools/README.rst`.
- OpenROAD-flow-scripts and OpenROAD (stage scripts, pictures, timing
  reports, hand-off extraction and constraints), KLayout (GDS stream and
  hole fill), Verilator (testbench), rumur (protocol models, Debian package
  `rumur`), Python 3 and GNU make.

The block is flat, so there is no hierarchy to time flat.
