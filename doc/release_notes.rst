.. ============================================================================
.. release_notes.rst - Release notes of the frer block
.. ============================================================================

================================
Clatskanie-FRER release notes
================================

Release 1.4 (sections 20 to 23) mends two faults of the RTL on release
1.3's layout. Release 1.3 (sections 13 to 16 for its first power ECO, 17 to
19 for its second) follows release 1.2 (sections 9 to 12), which replaced
release 1.1 (sections 5 to 8), which replaced release 1.0 (sections 1 to 4).
Releases 1.3 and 1.4 are not signed off (sections 19 and 23), so release 1.2
stays the signed-off release.

1 Release 1.0
=============

Release 1.0 of the ``frer`` block is the layout built by ``make signoff`` from
commit 6b254fd. The last commit of the release is 5252a5d, which differs
from 6b254fd in documents and records only. The repository holds no release
tags. ``make signoff``
from a fresh clone of either commit rebuilds the same layout and figures, and
``make handoff`` writes the views.

The block is **not signed off**. Sign-off's full run and its release run
both gave SIGNOFF PASS on this layout, but the project's clock report misses
the core tree's insertion-delay target, and the open items of section 4
remain. No sign-off check failed, so the release went ahead with those items
listed.

2 Delivered
===========

The release holds the RTL and its testbench, the constraints of both modes,
the synthesis, scan, floorplan, power grid, placement, clock tree, routing and
ECO scripts, the sign-off configuration, and the documents: the specification,
the interfaces, the reset and clock-stop note, the integration notes and the
design review. ``make handoff`` builds the hand-off views into
``build/handoff`` (GDS with pin shapes, LEF, the routed netlist and a copy
with supply ports, SPEF and Liberty per corner, and standalone SDC per mode),
as the integration notes list them.

3 Sign-off verdicts and figures
===============================

The runs below were made on the release layout.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` from a fresh clone of 6b254fd, with ``--record``
     - SIGNOFF PASS, 29 checks passed, 5 not applicable (``lock`` outside
       the project's folder, ``rebuilt``, ``levels``, ``faults``,
       ``record``). The target exits with a failure from the clock report.
   * - ``signoff run signoff/frer.toml --release`` on the same layout
     - SIGNOFF PASS, 30 passed, 4 not applicable (``lock`` outside the
       project's folder, ``rebuilt``, ``levels``, ``faults``). The
       ``record`` check found all 62 recorded figures unchanged. 69 minutes.
   * - ``make scan-flush``
     - pass, 8 chains
   * - ``make reset-check``
     - pass
   * - ``make clock-report``
     - fail, core tree 3.922 ns against 3.5 ns at ss_100C_1v60
   * - ``make link-drop-timing``
     - pass, 8 of 8 runs
   * - ``make handoff``
     - pass, 14 of 14 views
   * - ``make ci`` on the release commit
     - 8 passed, 0 failed, 12 minutes, on commit 6670345, which holds the
       same design and scripts

The table gives the measured figures against the specification's targets.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Specification
     - Measured
   * - Setup, both modes, ss and ff
     - 0 ns
     - +0.930 ns
   * - Hold, both modes, ss and ff
     - 0 ns
     - +0.104 ns
   * - Core tree insertion delay and skew, ss_100C_1v60
     - 3.5 ns, 0.6 ns
     - 3.922 ns, 0.435 ns (open)
   * - Receive trees
     - 3.0 ns, 0.5 ns
     - 1.992 ns, 0.075 ns
   * - Output use at full line rate
     - under 80 %
     - 49.69 %
   * - Decision interval
     - 4 cycles
     - 4 cycles
   * - Frames dropped in the workload and the buffer cases
     - 0
     - 0
   * - Static IR drop per rail
     - 3 %
     - 0.022 %
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Standard cells after synthesis
     - under 74,000
     - 55,236
   * - Die area (outline fixed at RTL freeze)
     - 7,651,000 to 7,652,500 um2
     - 7,651,739 um2
   * - Line and branch coverage
     - 90 %
     - 98.84 %, 98.28 %
   * - Power at the workload, tt_025C_1v80
     - none
     - 157.23 mW

4 Open items
============

Each item below stands in ``signoff/pending`` with its best figure and cause.

- Core tree insertion delay: 3.922 ns with 0.435 ns of skew at
  ss_100C_1v60 against 3.5 ns. The lane clock gates hang on early taps of a
  tree of the free registers and the clock mux is a NAND-NAND at the pin.
  The same scripts reached 3.409 ns on the netlist before the buffer-pressure
  change, and on the final netlist the tree builder made a tree of the free
  registers that is 0.4 to 0.5 ns slower.
- Several ports under buffer pressure: with two or more ports under
  pressure at once the specification states cases that can need more than
  64 pages or 16 descriptors, in which a running port drops a frame. No run
  drives them.

The release also carries these known weaknesses: two surviving mutants
(a counter bit that changes only for a preemptable word inside an express
frame, and port 1's receive clock inverted, which the interface's timing
cannot expose), one timing model output (``reg_rdata[29]``) up to 1.46 ns
later than the block, and a link-drop check that drops ports 0 and 3 one at
a time.

5 Release 1.1
=============

Release 1.1 of the ``frer`` block is the layout built by ``make signoff`` from
commit 34ab87d. The last commit of the release is 9ce0b00, which differs
from 34ab87d in documents, records, the clock report scripts and one comment
of the pre-tree hook only. It replaces release 1.0. The RTL, the synthesized netlist, the outline,
the pins and the testbench are those of release 1.0; the layout scripts of the
core clock tree changed.

6 Changes in 1.1
================

- The core tree's leaves are set by the pre-tree hook (clkbuf_16, at most 20
  registers within 175 um, 0.18 ns slew at ss_100C_1v60), derived in the
  specification's clocking section, where release 1.0 left them to the tree
  builder, whose choice had moved with the netlist.
- Every level of the core tree above the leaves is routed at double width and
  spacing.
- No lane gate taps the clock mux output, which drives the tree's first cell
  alone; release 1.0 had four gate-tap buffers there, and the router's repair
  had buffered the spread root net.
- The gate feeds use clkinv_16 repeaters and tap cells, and the gates aim
  0.13 ns before the latest free register on placement estimates.
- ``make clock-levels`` reports the levels, leaf clusters, gate feeds and hold
  cells of the core tree (``scripts/clock_tree_levels.tcl``).

The record of the change, with the cause found on both netlists and the
trials that were not kept, is ``runs/cts_fixed_leaves.rst``.

7 Sign-off verdicts and figures of 1.1
======================================

The runs below were made on the release 1.1 layout
(``runs/signoff_release11.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Verdict
   * - ``make signoff`` from a fresh clone of 34ab87d, with ``--record``
     - SIGNOFF PASS, 30 checks passed (``lock`` included), 4 not applicable
       (``rebuilt``, ``levels``, ``faults``, ``record``). The target exits with status 0.
   * - ``signoff run signoff/frer.toml --release`` on the same layout
     - SIGNOFF PASS, 31 passed, 3 not applicable (``rebuilt``, ``levels``,
       ``faults``). The ``record`` check found all 62 recorded items
       unchanged. 76 minutes.
   * - ``make scan-flush``
     - pass, 8 chains
   * - ``make reset-check``
     - pass
   * - ``make clock-report``
     - pass, core tree 3.497 ns and 0.460 ns of skew at ss_100C_1v60
   * - ``make link-drop-timing``
     - pass, 8 of 8 runs
   * - ``make handoff``
     - pass, 14 of 14 views; models equal to the block in setup, hold and
       clock latency to 0.1 ps, output maxima up to 11.3 ps later
   * - ``make ci`` (``.ci/run`` with an empty HOME)
     - 8 passed, 0 failed, 12 minutes, on commit 7cd770b, whose design and
       layout scripts are those of the release

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Specification
     - Measured
   * - Setup, both modes, ss and ff
     - 0 ns
     - +1.076 ns (no SRAM on the path)
   * - Hold, both modes, ss and ff
     - 0 ns
     - +0.127 ns (no SRAM on the path)
   * - Core tree insertion delay and skew, ss_100C_1v60
     - 3.5 ns, 0.6 ns
     - 3.497 ns, 0.460 ns
   * - Receive trees
     - 3.0 ns, 0.5 ns
     - 2.035 ns, 0.112 ns
   * - Output use at full line rate
     - under 80 %
     - 49.69 %
   * - Frames dropped in the workload and the buffer cases
     - 0
     - 0
   * - Static IR drop per rail
     - 3 %
     - 0.022 %
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Standard cells after synthesis
     - under 74,000
     - 55,236
   * - Die area (outline fixed at RTL freeze)
     - 7,651,000 to 7,652,500 um2
     - 7,651,739 um2
   * - Line and branch coverage
     - 90 %
     - 98.84 %, 98.28 %
   * - Power at the workload, tt_025C_1v80
     - none
     - 161.02 mW

8 Open items of 1.1
===================

One item stands in ``signoff/pending``: with two or more ports under buffer
pressure at once the specification (section 11.8) states cases that can need
more than 64 pages or 16 descriptors, in which a running port drops a frame.
No run drives them.

Known weaknesses: the core tree meets its target by 3 ps, with the levels
above the leaves still the tree builder's; the flow pads hold on some lane
registers beyond sign-off's need; the same two mutants survive as in 1.0; the
timing models' ``reg_rdata`` maxima lie up to 11.3 ps later than the block;
the link-drop check drops ports 0 and 3 one at a time.

9 Release 1.2
=============

Release 1.2 of the ``frer`` block is the arbiter change of the Clatskanie-FRER
specification, section 5.2 (ranking of ports under buffer pressure),
delivered as a functional ECO on the routed database of release 1.1. The
frozen RTL, constraints, testbench and design description of release 1.1
are unchanged; the change is the patch ``eco/frer_rtl.patch`` and the
several-port runs the patch ``eco/frer_tb.patch`` (with
``eco/frer_design.patch`` for the run list), which ``make`` applies to copies.
``make functional-eco`` builds the ECO layout into
``build/functional_eco/layout`` from the release 1.1 layout, which ``make``
rebuilds byte for byte. Its sign-off configuration is
``signoff/frer_eco.toml``. The release commit is 3ce169d, whose ECO layout
``make signoff`` built and judged from a fresh clone (section 11).

10 Changes in 1.2
=================

- A port under buffer pressure that is still receiving is ranked by its
  headroom, and the next turn goes to the ranked port nearest to a drop; a
  turn ends at the next pick once a ranked port ranks before it
  (specification, section 5.2). The buffer managers pass their page and
  descriptor counts and an open-frame flag to the arbiter. 52 registers
  (``headroom``, ``arrival_timer``, ``cand_nearest``) are added; the
  register interface is unchanged.
- Sections 5.2 and 11.5 to 11.8 of the specification give the derivations,
  the lower bounds for any arbitration and the sets of several ports that can
  still drop a frame, with their figures; ``RX_DROPS`` in the interface lists
  them. The review of the rule added findings P1 to P7 to the design review.
- The bench's page-waste, own-long-frame and express-wait runs also drive two,
  three and four ports under pressure at once (``+several_ports``), still
  twelve runs (``runs/pressure_bench.rst``). They also drive the three-port
  sets that the ranking may drop, an express frame of 160 words ahead of a
  waiting frame, a link drop on a ranked port and two ranked ports at equal
  headroom with heads of both classes. On the frozen RTL these three runs
  fail; on the patched RTL all twelve pass.
- The run of the 160-word express case lost 9 frames against the "about 5"
  that section 11.8 first gave. The section's count had left out a
  round-robin turn taken before either port is ranked, and it now gives up
  to 12 for that set.
- The ECO stage (``flow/scripts/eco_cones.py``,
  ``flow/scripts/functional_eco.tcl``, ``flow/scripts/route_check.tcl``)
  brings in the changed cones with every unchanged cell locked. The global
  placer spreads the new cells onto free sites, repair resizes slew drivers
  within its passes, nets with li1 under new, moved or resized cells are
  routed again, and the stage fails on any router violation or unreached
  pin (``runs/eco_arbiter.rst``, section 4).
- In a link loss the port's rank lapses 24 core cycles after its open
  frames are discarded (reset and clock-stop note).


11 Sign-off of 1.2
==================

``make signoff`` in a fresh clone of commit 3ce169d with an empty build
folder rebuilt release 1.1 from the frozen files (ECO-stage DEF b26a084b)
and the ECO layout (DEF 06d758f4), and judged both
(``runs/signoff_release12.rst``):

.. code-block:: text

   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record

``signoff run signoff/frer_eco.toml --release -j 8`` in the same clone
applied the release bars to the ECO layout and found every recorded figure
unchanged:

.. code-block:: text

   SIGNOFF PASS frer_eco: 32 passed; not applicable: levels, faults

The table below gives the main figures of the ECO layout from that run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Worst setup slack, func, ss_100C_1v60
     - +0.410 ns
     - +1.076 ns
   * - Worst hold slack, shift, ff_n40C_1v95
     - +0.126 ns
     - +0.127 ns
   * - Core tree at ss_100C_1v60, insertion and skew
     - 3.497 ns, 0.460 ns
     - 3.497 ns, 0.460 ns
   * - Power, workload run at tt_025C_1v80
     - 161.54 mW
     - 161.02 mW
   * - Static IR drop
     - 0.022 %
     - 0.022 %
   * - Placed cells, utilization
     - 81,952, 49.61 %
     - 80,311, 49.46 %

On the ECO layout the scan shift check, the four-state reset check, the
clock report, the hand-off check and the link-drop timing run (8 of 8
runs) pass.

12 Open items of 1.2
====================

``signoff/pending`` keeps the three sets of three ports under pressure that
a clairvoyant arbitration holds in the model but the ranking may drop 1 to
3 frames on (``buffer_pressure_several_ports``). Their bench runs dropped
none, at one timing each.

Known weaknesses: the figures of section 11.8 for express frames of 192
words leave out the round-robin turn that the 160-word run showed; the
arbiter region's global-route congestion fell by only a sixth with the new
placement; mutants 9 and 16 survive as in 1.1; the link-drop check drops
ports 0 and 3 one at a time.

13 Release 1.3
==============

Release 1.3 of the ``frer`` block takes back power and area that sign-off
does not need, as a post-route ECO on the routed database of release 1.2.
The RTL, constraints, testbench, design description and patches of release
1.2 are unchanged, so the ECO's netlist is the patched RTL's. ``make
power-eco`` builds the layout into ``build/power_eco/layout`` from the
release 1.2 ECO database, which ``make`` rebuilds byte for byte (DEF
06d758f4), and ``signoff/frer_power.toml`` is its sign-off configuration.
The release commit is c855fd9, whose layout ``make signoff`` built and
judged from a fresh clone (section 15).

14 Changes in 1.3
=================

- A census of the release 1.2 layout (``make power-census``;
  ``runs/power_census.rst``, ``runs/power_hold_census.rst``) gave power by
  group and unit, every hold cell with its worst hold path at both corners
  in both modes, and the setup slack and sizes of every gate. Of the
  161.54 mW, 152.35 mW is in SRAMs, registers and clock trees, which the ECO
  keeps.
- The hold padding was traced (``runs/power_padding.rst``). Most of it is
  needed by sign-off: its shift mode times the receive FIFO words into the
  lane words' D pins, which the scan flops' hold check does not drop under
  ``scan_en``, and the receive and scan inputs have a minimum delay of 0
  from the clock pin. The flow's 0.15 ns hold margin, its repair on
  placement estimates and the free scan enable of its SDC added about 355
  of the tree stage's 1,188 cells, which sign-off does not need.
- The ECO (``flow/scripts/power_eco.tcl``) took out 740 hold cells,
  gave 182 kept ones a shorter delay cell and resized 8,214
  gates in place, with every change in a trial and kept only where no
  scene's worst slack falls under its floor. The margins come from the
  stage's measured excess over sign-off (``runs/power_eco.rst``).
- The procedures that the functional ECO, the route check and the power
  ECO share (drive sizes, a net's wire shapes, li1 clearing) are in
  ``flow/scripts/eco_procs.tcl``; release 1.2 rebuilds byte for byte with
  it. The release 1.1 ECO script keeps its own copy of the next-size
  procedure, as released.
- The link-drop check runs every port and a pair of ports (0 and 2)
  dropping at once, at both corners and for both frame kinds, on the power
  ECO layout. The four-state reset check also runs on its routed netlist,
  with ``scan_out`` reported as test data.

15 Sign-off of 1.3
==================

``make signoff`` in a fresh clone of commit c855fd9 with an empty build
folder rebuilt release 1.1 (ECO-stage DEF b26a084b), release 1.2 (ECO DEF
06d758f4) and the power ECO layout (DEF 4f76baa8), and judged all three
(``runs/signoff_release13.rst``):

.. code-block:: text

   frer (release 1.1): no verdict; the run ended with its session in LVS and DRC, every earlier check passed
   SIGNOFF PASS frer_eco: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF FAIL frer_power (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record
           fail cell_area_um2: 8.46e+05 (at most 8.4557e+05)

``lock`` read no copy of the locked files from the clone's folder in these
runs; ``signoff lock`` in the clone passed. The release bars ran in the same clone (section 4 of the runs record of the release).

The table below compares the power ECO layout with release 1.2 in the same
run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Power, workload run at tt_025C_1v80
     - 161.02 mW
     - 161.54 mW
   * - Hold cells (``scripts/hold_cells.py``)
     - 743
     - 1,483
   * - Cell area, utilization
     - 846,000 um2, 49.29 %
     - 869,491 um2, 49.61 %
   * - Worst setup slack, func, ss_100C_1v60
     - +0.442 ns
     - +0.410 ns
   * - Worst hold slack, shift, ff_n40C_1v95
     - +0.056 ns
     - +0.126 ns
   * - Core tree at ss_100C_1v60, insertion and skew
     - 3.478 ns, 0.447 ns (ff_n40C_1v95: 1.342, 0.195 ns)
     - 3.497 ns, 0.460 ns
   * - Static IR drop
     - 0.021 %
     - 0.022 %

On the power ECO layout the hold cell count (743, at most 757), the scan
shift check, the four-state reset check on the routed netlist, the clock
report, the link-drop runs (20 of 20, every port and ports 0 and 2 at once)
and the hand-off check (14 of 14 views, models within 11.1 ps) pass.

16 Open items of 1.3
====================

``signoff/pending`` keeps the cell area goal of the power ECO
(``frer_power:goals:cell_area_um2``): 846,000 um2 against at most 845,574
um2. Release 1.3 is therefore not signed off, and release 1.2 stays the
signed-off release. The row of release 1.2 for three sets of three ports
under pressure (``buffer_pressure_several_ports``) stays as well.

Known weaknesses: the saving is 0.52 mW, since SRAMs, registers and clock
trees take 152 mW and the hold cells took only 0.34 mW; the frozen table
excepts only the removed cells, because sign-off's placement check fails an
``except`` name that a resize in place leaves unchanged; the stage reads
setup 0.2 ns below sign-off; the padding record's re-implementation settings
were not built; seven ``scan_out`` bits are unknown after reset on the
routed netlist; the route-and-check procedure of the power ECO repeats the
functional ECO's with one option more.

17 Changes in 1.3, second power ECO
===================================

Commit ca2e97c replaces the first power ECO (c855fd9), whose layout missed
the cell-area goal by 426 um2 (``runs/power_eco2.rst``):

- The stage extracts its parasitics as sign-off does. The router's own
  extraction had read the worst setup path 0.196 ns below sign-off, and the
  margins are now measured over the 1,000 worst endpoints of every view
  (``make power-margins``): setup 0.04 ns, hold 0.02 ns at ss_100C_1v60 and
  0.01 ns at tt_025C_1v80 and ff_n40C_1v95. Both modes are timed at all
  three corners.
- No cell is added after the last timing read. Antennas are checked after
  every route; a net that metal bridges can't cure takes back the ECO's own
  changes on it, and a net with none left gets diodes alone, before timing
  is read. The first ECO's late repair had added 238 cells (2,544 um2).
- The reset distribution and the antenna cells keep their masters, as the
  clock trees do.
- After routing, a net over the slew margin takes back its own change
  first. The rule that held every cell on 1,463 crowded nets is replaced by
  the stage's estimate of each net's slew after the change.
- The route step and limit report are shared with the functional ECO, whose
  DEF is unchanged (06d758f4).
- ``make power-frozen-check`` holds the frozen table's counts to the DEFs.
- The link-drop check adds ports 1 and 3, whose links fall three words apart
  in the cut frame.

18 Sign-off of 1.3, second power ECO
====================================

``make signoff`` in a fresh clone of commit ca2e97c
(``runs/signoff_release13b.rst``):

.. code-block:: text

   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer_power: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS frer_power: 32 passed; not applicable: levels, faults   (--release)

The power ECO layout has a cell area of 844,103 um2 (goal at most 845,574),
power of 160.98 mW (at most 161.26) and 646 hold cells (at most 757). Worst
setup is +0.188 ns (func, ss_100C_1v60) and worst hold +0.028 ns (func,
ff_n40C_1v95). The hold cell count, frozen table, scan shift, four-state
reset, link-drop (24 of 24) and hand-off (14 of 14) checks pass.

19 Open items of 1.3
====================

The project's clock report reads the core tree's insertion delay at
ss_100C_1v60 as 3.505 ns against 3.5 ns on the second power ECO's layout
(``power_core_tree_insertion``). Release 1.3 is therefore not signed off,
and release 1.2 stays the signed-off release. ``buffer_pressure_several_ports``
stays open as in 1.2. The first ECO's cell-area row is closed.

Known weaknesses: hold at ff_n40C_1v95 is down to +0.028 ns by the measured
margins; the merged-net slew estimate keeps 98 hold cells that may not need
it; the frozen table lists removed cells only and counts the resized ones;
the padding record's re-implementation settings were not built; seven
``scan_out`` bits are unknown after reset on the routed netlist.

20 Release 1.4
==============

Release 1.4 of the ``frer`` block is the FIFO and recovery ECO of commit
b49dc79 on the routed database of release 1.3's second power ECO (DEF
md5 7033f6f9), built by ``make fix-eco`` to
``build/fix_eco/layout/frer.{def,gds,v}`` (DEF md5 4a5bdc0b). The RTL,
bench and description of release 1.2 and their patches stay as they are;
the mends and their tests are the patches ``eco/fix_rtl.patch``,
``eco/fix_tb.patch`` and ``eco/fix_design.patch``.

21 Changes in 1.4
=================

- Receive FIFO (design review, F2). A link drop could move the FIFO write
  of a frame's last word onto the word before it, which the lane still
  read, and the frame was delivered 8 bytes short. The storage now takes
  its write address and full flag from flops without a reset
  (specification, sections 2.4 and 7.3; reset and clock-stop note,
  section 1).
- Recovery timeout (design review, F3). With ``RCVY_TIMEOUT`` at 0 the age
  sweep stopped, and an entry idle for 4,096 ticks or more looked young
  once the timeout was turned on, so a restarted stream lost frames as
  rogues. The sweep now runs whatever the timeout, and sets the stamp of an
  entry aged 2048 ticks or more back to that age (specification, section
  4.4). The decision's logic is unchanged.
- Tests: the FIFO alone with the reset ahead of a write edge and the flag
  after it (``make fix-fifo-drop``), the bench's recovery run with
  ``+after_idle``, and link-drop steps at a frame's last FIFO word at each
  write pointer. Each fails on release 1.2's RTL or release 1.3's layout
  and passes on release 1.4 (``runs/fix_eco.rst``).
- The ECO stage ends a cone on any net of the layout with the same
  function, legalizes its cells from their start, starts a cell on an SRAM
  pin at the pin and a start inside an SRAM at its edge, and repairs slews
  with the scan controls free. Release 1.2 and 1.3 rebuild as before.

22 Sign-off of 1.4
==================

``signoff run signoff/frer_fix.toml --record`` on the layout of ``make
fix-eco`` at commit b49dc79, in the working checkout (``runs/fix_eco.rst``):

.. code-block:: text

   SIGNOFF PASS frer_fix: 31 passed; not applicable: levels, faults, record

Worst setup is +0.143 ns (func, ss_100C_1v60) and worst hold +0.024 ns
(shift, ff_n40C_1v95). The frozen table, FIFO test, scan shift, four-state
reset, hand-off (14 of 14) and link-drop (44 of 44 runs, 10 at each corner at a frame's last word) checks pass. The
bench passes 12 of 12 runs on the mended copies.

23 Open items of 1.4
====================

The project's clock report reads the core tree's insertion delay at
ss_100C_1v60 as 3.508 ns against 3.5 ns (``power_core_tree_insertion``), as
on release 1.3, whose core tree the ECO keeps. Release 1.4 is therefore not
signed off, and release 1.2 stays the signed-off release.
``buffer_pressure_several_ports`` stays open as in 1.2.

Known weaknesses: the figures come from the working checkout, and no fresh
clone rebuilt release 1.4's layout; no bench run keeps a stream discarded in
the sweep's own slot for 2048 ticks; the pipeline protocol model keeps the
sweep's earlier rule and was not run again; the FIFO test runs at RTL, and
the link-drop run's last-word steps show a fault mostly as unknown outputs
and step express frames only.

24 Release 1.5
==============

Release 1.5 of the ``frer`` block is the FIFO and recovery ECO of commit
4e9f0c7 on the routed database of release 1.3's second power ECO (DEF md5
7033f6f9), built by ``make fix-eco`` to
``build/fix_eco/layout/frer.{def,gds,v}`` (DEF md5 9b2e6d6c). Its RTL, bench
and description are release 1.4's.

25 Changes in 1.5
=================

- Core clock tree. Release 1.4's ECO ended one cone on the core clock mux's
  select (``scan_mode`` inverted). The timer carries that input's slew into
  the clock, and every core sink came 2.2 ps or more later (3.508 ns). The
  ECO's cones now end on no input of a logic cell on a clock's path, and on
  a copy of an input port only within reach of its driver; the core tree
  reads 3.505 ns, as on release 1.3 (``runs/fix_eco.rst``, section 5).
- The clock reports fail a tree beyond the figure at which its miss is
  listed open (``CLOCK_LISTED``, core 3.505 ns).
- The FIFO and recovery ECO takes up to six repair passes on extracted
  wires, and the stage names the nets that it leaves near the slew limit.
- Documents: which long frames that end in an error count in
  ``RX_DROPS(N)`` (interfaces, section 2.5); specification 12.1 leaves the
  block's cell count to the first paragraph.

26 Sign-off of 1.5
==================

``signoff run signoff/frer_fix.toml --record`` on the layout of ``make
fix-eco`` at commit 4e9f0c7, in the working checkout (``runs/fix_eco.rst``):

.. code-block:: text

   SIGNOFF PASS frer_fix: 31 passed; not applicable: levels, faults, record

Worst setup is +0.119 ns (func, ss_100C_1v60) and worst hold +0.018 ns
(shift, ff_n40C_1v95). The frozen table, FIFO test, scan shift, four-state
reset, hand-off (14 of 14), clock report (within the listed figure) and
link-drop (44 of 44 runs) checks pass.

27 Open items of 1.5
====================

The project's clock report reads the core tree's insertion delay at
ss_100C_1v60 as 3.505 ns against 3.5 ns (``power_core_tree_insertion``), as
on release 1.3, whose core tree and wires the ECO keeps. Release 1.5 is
therefore not signed off, and release 1.2 stays the signed-off release.
``buffer_pressure_several_ports`` stays open as in 1.2.

Known weaknesses: the figures come from the working checkout, and no fresh
clone rebuilt release 1.5's layout; the reach of a reused port copy rests
on one measured net; the weaknesses of 1.4 stand.

