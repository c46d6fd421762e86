.. ============================================================================
.. fix_eco.rst - FIFO and recovery ECO on release 1.3
.. ============================================================================

FIFO and recovery ECO on release 1.3
====================================

Release 1.4 mends two faults of the RTL of release 1.2, which release 1.3
uses unchanged (design review, F2 and F3), as an ECO on the routed database
of the second power ECO (DEF md5 7033f6f9). The mends and their tests are
the patches ``eco/fix_rtl.patch``, ``eco/fix_tb.patch`` and
``eco/fix_design.patch``, applied after release 1.2's. The stage is
``make fix-eco`` (``flow/fix_eco.mk``, which runs
``flow/scripts/functional_eco.tcl``). Its run of section 2 gave release
1.4's layout (DEF md5 4a5bdc0b, commit c741156), and its run of section 5
release 1.5's (DEF md5 eb5db3e6), which carries the same RTL.

1. Faults and tests before and after the mends
----------------------------------------------

FIFO write at a link drop. ``rx_fifo`` wrote ``memory[wr_bin]`` while its
write flag was set, and the link reset clears ``wr_bin`` asynchronously and
the front end's ``fifo_wr`` only through another leaf of its tree. The
storage now takes its write address and full flag from flops without a
reset (``wr_addr`` and the read-pointer synchronizer), so only the published
pointer clears at once.

.. code-block:: text

   release 1.2 rx_fifo   FIFO DROP FAIL: 14 failures in 16 drops
                         case pointer 1 (entry 1), 3 unread: ... CHANGED: entry 0
   mended rx_fifo        FIFO DROP PASS: 16 drops, no readable entry changed

The link-drop run's new steps at a frame's last FIFO word (write pointers
0 to 3, every port) failed 6 of 20 runs on the release 1.3 netlist, with
parasitics estimated from placement. At ss_100C_1v60 port 2 at pointer 1
delivered a frame 8 bytes short ("frame 2 delivered with 122 bytes, sent
with 130"); the other five failures were unknown outputs after a timing
check on the FIFO entry before the last. The write flag's reset reached the
flop 0.8 ns (port 2) and 1.0 ns (port 3) after the pointer's at that corner.

Recovery timeout turned on after a long idle. The age sweep ran only while
``RCVY_TIMEOUT`` was non-zero, and the 12-bit age wraps after 4,096 ticks.
The sweep now runs whatever the timeout and sets the stamp of an entry aged
2048 ticks or more back to that age, so that the age never wraps. The
bench's recovery run takes ``+after_idle``, which adds the case of
handles 200 to 207 idle for 4,146 ticks with the timeout off and a
second case with streams behind and ahead of the sweep:

.. code-block:: text

   release 1.2   timeout restart: RCVY_DISCARDED is 64, 0 expected
                 timeout restart: RCVY_ROGUE is 64, 0 expected      BENCH FAIL
   mended        128 of 128 frames after the idle time came out, 0 discarded
                 (0 rogue), 8 resets; 24 of 24 frames ..., 16 resets  BENCH PASS

The whole bench on the mended copies passed 12 of 12 runs (``make
fix-sim``) and on release 1.2's RTL 11 of 12 (``make fix-sim-before``).
The description allows at most 12 bench runs, so the timeout cases run in
the recovery run rather than in runs of their own.

2. Stage runs
-------------

Each run rebuilt the cones of the changed and new registers from the
mended netlist and routed them on the power ECO database.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Whole cones, spread by the global placer at a density of 0.7
     - Stopped by an output net name that the renamed synchronizer flops
       shared with the flops they replace; after that was mended, stopped
       by hand: the FIFO's new write selects moved a median 70 um from
       their registers (up to 982 um)
   * - Whole cones, legalized from their start
     - Failed: -1.76 ns on the history SRAM's write data. The recovery
       decision's whole cone, adders included, was new and placed away
       from its SRAMs
   * - Cones ending on the layout's own nets (``eco_cones.py --reuse``),
       old mark tested at the decision
     - Stopped at -2.44 ns after routing. The decision path had +0.03 ns in
       the stage's extraction of release 1.3, so any gate added on it
       misses
   * - Recovery mend moved off the decision: stamp set back by the sweep and
       at a discard
     - Failed: -0.68 ns on the state SRAM's write select. A new cell took
       the SRAM's origin, 480 um from the pin, as the pin's place
   * - SRAM pins at their own place
     - Failed: -0.34 ns. A reused net of ``~scan_mode`` was driven 700 um
       away; copies of input ports are no longer reused
   * - Cells on SRAM pins start at the pin; global placer at 0.95
     - Stopped at -0.47 and -0.44 ns: starts inside the state SRAM were
       legalized to either side of it, so a path crossed it three times
   * - Discard leaves the word it read, so the sweep skips the slot's handle
       only for a passed frame; starts inside an SRAM moved to its edge
     - Passed the stage: worst changed path +0.05 ns, 5 of 1,525 cells over
       20 um from their start (DEF md5 5a6d8c9a). Sign-off failed on slew:
       the ECO's inverter of ``scan_mode``, placed at the port's buffer, drove
       730 um of wire at 1.17 ns (at most 0.5), which the stage's timer, with
       ``scan_mode`` held at 0, gave no slew; and on five removed antenna
       diodes listed in the frozen table, which sign-off's placement check
       leaves out
   * - Scan controls free while slews are repaired
     - Failed: 1,186 cells added by repair, -0.08 ns on ``sweep_armed``, and
       a rerouted net 0.4 ps over the final slew margin
   * - Slew repair of the constant net as a stage after the ECO
     - Not used: the repair added no buffer, and rerouting the one net left
       32 router violations
   * - A copy of an input port or its inverse reused from the layout, the
       one driven nearest the cone's register (an SRAM pin counts at its
       layout driver)
     - Failed the final slew margin: a rerouted net (``net13388``) read
       0.475 ns against 0.475 once the fill was placed, after the repair
       loop had read it under
   * - Wires extracted with the fill in place inside the repair loop
     - Passed: changed paths +0.12 ns (setup) and +0.28 ns (hold) in the
       stage, 0 nets over the final slew margin, DEF md5 4a5bdc0b

The last run, from the stage log:

.. code-block:: text

   eco_cones: 1196 changed registers, 36 new, 24 removed; 1210 endpoints, 1487 new gates, 57 nets of the layout reused
   eco: 1855 cells removed, 1874 nets removed
   eco: 1523 cells placed, 5 of them over 20 um from their start, at most 23.4 um
   eco: 4029 nets routed, 592 cells added by repair
   eco: router's last report lists 0 violations, 0 pins of 4029 routed nets not reached
   eco: 1 hold cells added
   eco: 0 nets newly within 5 % of the slew limit or over it
   eco_cones: 17103 register inputs and outputs compared, 0 differ

In the stage's extraction the receive trees' latest arrivals grew by 0.03
to 0.12 ns with the 36 new sinks, and the core tree's by at most 0.013 ns.

3. Sign-off and project checks
------------------------------

``signoff run signoff/frer_fix.toml -j 8 --record`` on DEF 4a5bdc0b, in the
working checkout at commit b49dc79:

.. code-block:: text

   SIGNOFF PASS frer_fix: 31 passed; not applicable: levels, faults, record

The first stage run that passed (DEF 5a6d8c9a) had failed sign-off on two
checks, both mended before this run:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 10 pins over; worst fix_eco_gate_1441/A 1.17 ns (at most 0.5)
   fail listed: 5 frozen.except names that match no change: ANTENNA_116, ANTENNA_117, ...

Project checks on DEF 4a5bdc0b, before and after (release 1.3's layout for
the layout checks, release 1.2's RTL for the others):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Before
     - Release 1.4
   * - ``make fix-fifo-drop``
     - 14 of 16 cases fail
     - 16 of 16 pass
   * - Bench (``make fix-sim-before``, ``make fix-sim``)
     - 11 of 12 runs; recovery fails
     - 12 of 12 runs
   * - Link-drop runs, last-word steps included
     - 6 of 20 last-word runs fail (placement parasitics)
     - 44 of 44 runs, 10 at each corner at a frame's last word
   * - Clock report, core tree at ss_100C_1v60
     - 3.505 ns, 0.462 ns
     - 3.508 ns, 0.462 ns (MISS)
   * - Receive trees at ss_100C_1v60
     - 1.601 to 2.052 ns, at most 0.114 ns
     - 1.633 to 2.159 ns, at most 0.200 ns
   * - Frozen table, scan flush, reset check, hand-off
     - pass
     - pass; 1871 shifts; 14 of 14 views, models within 11.1 ps

The link-drop runs read the hand-off extraction of the layout at
ss_100C_1v60 and ff_n40C_1v95, which uses sign-off's extractor and rules;
apart from the date line both files equal the SPEF of the sign-off run.

4. Not run
----------

``make signoff`` was not run in a fresh clone for this release. A fresh
clone of commit f24b559 rebuilt release 1.1 (b26a084b), release 1.2
(06d758f4) and release 1.3 (7033f6f9) byte for byte; its FIFO and recovery
stage was stopped, since that stage changed after the commit. The sign-off
runs of releases 1.1 to 1.3 were not repeated; their configurations changed
only in where the FIFO word crossing's reason stands. ``signoff run
--release`` was not run on the new configuration. The pipeline protocol
model was not run again for the sweep's new rule.

5. Release 1.5: the core tree's root
------------------------------------

The clock report read release 1.4's core tree at 3.508 ns at ss_100C_1v60,
against 3.505 ns on release 1.3. ``scripts/clock_arrivals.tcl`` wrote the
arrival and slew at every pin of the core tree of both layouts, with the
parasitics of their sign-off extraction, and ``scripts/clock_compare.py``
compared them pin by pin, with each net's capacitance and coupled
neighbours from the two SPEFs:

.. code-block:: text

   sinks: 11302 in both, 0 added, 0 removed; 11302 later and 0 earlier by over 1 ps; change +2.2 to +21.3 ps
     before: 11302 sinks, 3.0431 to 3.5051 ns, skew 0.4620 ns, latest g_port[1].u_ingress_lane.word[65]$_DFFE_PP_/CLK
     after: 11302 sinks, 3.0459 to 3.5077 ns, skew 0.4618 ns, latest g_port[1].u_ingress_lane.word[65]$_DFFE_PP_/CLK
   latest sink after: g_port[1].u_ingress_lane.word[65]$_DFFE_PP_/CLK
     u_core_clk_mux.u_cell/Y     nand2_8   cell 585.7   588.3   +2.60   (every later stage within 1.1 ps)

The latest sink is the same on both layouts, and its whole change lies
ahead of the tree, at the clock mux. The ECO had taken
``u_core_clk_mux.u_func_nand``'s select input (``scan_mode`` inverted,
``net1448``) as the nearest copy of that function for one gate of a cone
(``fix_eco_gate_1440``). With that gate's wire the select's slew rose from
0.227 to 0.398 ns. The select is held at 1 by case analysis, but the timer
still carries its slew to the NAND's output, whose falling slew rose from
0.115 to 0.120 ns, and the output NAND's delay from 0.1884 to 0.1909 ns. No
other input of a logic cell on a clock's path was reused. The stage's own
timer gives a held net no slew, so its tree check read the core tree's
latest leaf unchanged (3.332 ns).

The other sinks that moved more than 2.6 ps lie under leaves whose nets
the ECO routed again or whose neighbours it rerouted (up to +12.6 ps at a
leaf of 15 sinks); none of them comes near the latest sink.

Mend: ``eco_cones.py`` no longer ends a cone on a net into a logic cell
on a clock's path, found from the clock ports through logic cells and the
clock pins of clock gates (8 nets: the select inputs of the five clock
muxes). Three stage runs on release 1.3's database followed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Clock-path inputs left out; the gate takes the nearest other copy of
       ``scan_mode`` inverted, ``rebuffer1449`` (an inv_1 242 um from the
       cone's register), which the first run had taken out
     - The cone list changed in that one line. Passed the stage (DEF md5
       eb5db3e6); the clock mux's stages read as on release 1.3. Sign-off
       failed on electrical alone: the inv_1 drove 387 um of wire (71 fF)
       at 0.897 ns (ss_100C_1v60) and 0.584 ns (tt_025C_1v80) against
       0.5 ns, which the stage's timer, with ``scan_mode`` held, gave no
       slew
   * - A copy of an input port or its inverse reused only within 1,500 um
       for each pF of its driver's maximum capacitance (inv_1 173 um, inv_2
       315 um, from the measurement above), and a cone that reaches an
       input port takes a copy in reach. The gate's cone now builds its
       inverter and buffer from a buf_6 copy of ``scan_mode``
       (``load_slew45548``)
     - Stopped by the stage: after the four repair passes on extracted
       wires (180, 12, 7 and 6 cells changed) two rerouted nets read 0.487
       and 0.476 ns, within 5 % of the limit
   * - Up to six repair passes for this stage (``FIX_REPAIR_PASSES``); the
       stage names the nets left within the final margin
     - Passed: the fifth pass changed 4 cells and the sixth none, 0 nets
       within the final slew margin, DEF md5 9b2e6d6c

The last run, from the stage log:

.. code-block:: text

   eco_cones: 1196 changed registers, 36 new, 24 removed; 1210 endpoints, 1489 new gates, 57 nets of the layout reused
   eco: 1855 cells removed, 1874 nets removed
   eco: 1525 cells placed, 5 of them over 20 um from their start, at most 23.4 um
   eco: 4051 nets routed, 608 cells added by repair
   eco: router's last report lists 0 violations, 0 pins of 4051 routed nets not reached
   eco: 1 hold cells added
   eco: 0 nets newly within 5 % of the slew limit or over it
   eco_cones: 17103 register inputs and outputs compared, 0 differ

The frozen table lists 1,874 cells taken out and 2 moved. Against release
1.3, on sign-off's parasitics of each layout:

.. code-block:: text

   sinks: 11302 in both, 0 added, 0 removed; 1349 later and 0 earlier by over 1 ps; change -0.3 to +17.3 ps
     before: 11302 sinks, 3.0431 to 3.5051 ns, skew 0.4620 ns, latest g_port[1].u_ingress_lane.word[65]$_DFFE_PP_/CLK
     after: 11302 sinks, 3.0432 to 3.5052 ns, skew 0.4620 ns, latest g_port[1].u_ingress_lane.word[65]$_DFFE_PP_/CLK
     u_core_clk_mux.u_cell/Y     nand2_8   cell 585.7   585.7   +0.00

The latest sink is 0.1 ps later than on release 1.3. The sinks that moved
more lie under leaves that the ECO routed again or whose neighbours it
rerouted, as on release 1.4, and stay earlier than the latest.

Release 1.2 to 1.3. The same comparison on release 1.2's and 1.3's layouts
shows where release 1.3's 8 ps came from. The power ECO kept every clock
cell, but rerouted nets beside the trunk from the root inverter
(``clknet_0_core_free_clk``, 1,000 um, its capacitance +5.5 fF and its
coupling +7.9 fF), which made the root inverter 2.4 ps and the trunk's wire
1.6 ps slower, and routed again the feed of the latest sink's clock gate
(``core_gate_clk_5_1_2``, +3.5 fF, +3.1 ps), whose li1 lay beside a resized
cell. Both stay on release 1.5. With the trunk's coupling halved in a copy
of release 1.4's SPEF the core tree read 3.445 ns, so the trunk's wiring is
the largest lever on the last 5 ps; no layout change for it was made in
this release.

The clock reports now take the figure at which a miss is listed open
(``CLOCK_LISTED`` in the Makefile, core 3.505 ns) and fail a tree beyond
it. With it, release 1.4's layout fails (``MISS, over the 3.505 listed
open``, exit status 1), release 1.3's passes with its miss listed, and an
unparsed figure stops the report.

Sign-off on DEF 9b2e6d6c, ``signoff run signoff/frer_fix.toml -j 8
--record`` in the working checkout at commit 4e9f0c7:

.. code-block:: text

   SIGNOFF PASS frer_fix: 31 passed; not applicable: levels, faults, record

The run on DEF eb5db3e6 (commit 5984246) had failed on one check:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst fix_eco_gate_1440/A 0.8969 ns (at most 0.5), rebuffer1449/Y 0.8968 ns (at most 0.5)

Project checks, release 1.4's layout against release 1.5's:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 1.4 (4a5bdc0b)
     - Release 1.5 (9b2e6d6c)
   * - Clock report, core tree at ss_100C_1v60, listed at 3.505 ns
     - 3.508 ns, 0.462 ns: ``MISS, over the 3.505 listed open``, exit 1
     - 3.505 ns, 0.462 ns: ``MISS, listed open at 3.505``, exit 0
   * - Receive trees at ss_100C_1v60
     - 1.633 to 2.159 ns, at most 0.200 ns
     - 1.633 to 2.160 ns, at most 0.200 ns
   * - Worst setup and hold (sign-off)
     - +0.143 ns (func, ss), +0.024 ns (shift, ff)
     - +0.119 ns (func, ss), +0.018 ns (shift, ff)
   * - Link-drop runs, last-word steps included
     - 44 of 44
     - 44 of 44
   * - Frozen table, scan flush, reset check, FIFO test, hand-off
     - pass
     - pass; 1,874 taken out and 2 moved; 1871 shifts; 16 of 16 drops;
       14 of 14 views, models within 11.1 ps

The worst setup path of release 1.5 runs from ``head_e[8]`` of port 3's
buffer manager to the arbiter's ``cand_nearest[3]``; its cause was not
traced.

Not run for release 1.5: a fresh clone's ``make fix-eco`` and ``make
signoff``, the bench on the mended copies (``make fix-sim``; sign-off's bench
check ran), ``signoff run --release`` and the other three configurations.
The earlier stages' records were renewed by hand after the ECO scripts
changed, since the changes are off for them.

