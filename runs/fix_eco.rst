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
``flow/scripts/functional_eco.tcl``), and the layout of the last run below
has DEF md5 4a5bdc0b.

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
