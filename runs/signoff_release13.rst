.. ============================================================================
.. signoff_release13.rst - Sign-off runs of release 1.3 from a fresh clone
.. ============================================================================

Sign-off runs of release 1.3 from a fresh clone
===============================================

The power ECO layout of release 1.3 was built and judged by ``make signoff
THREADS=8`` in a fresh clone of commit c855fd9 with an empty build folder.
The run rebuilt release 1.1 (ECO-stage DEF b26a084b) and release 1.2 (ECO
DEF 06d758f4) byte for byte, and the power ECO gave the DEF 4f76baa8, equal
to the stage's trial run 15 on the release build (``runs/power_eco.rst``).
Its frozen table equals ``signoff/frer_power_frozen.toml``.

1. Verdicts
-----------

.. code-block:: text

   frer (release 1.1): still in LVS and DRC when this record was written; every earlier check passed
   SIGNOFF PASS frer_eco: 30 passed; not applicable: lock, levels, faults, record
   SIGNOFF FAIL frer_power (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record

The clone stood in a folder whose parent holds no copy of the locked files,
so ``lock`` had nothing to compare in these runs; ``signoff lock`` in the
clone, with that copy in reach, passed (36 locked files equal). The release
run below compared them.

The power ECO's configuration failed on one goal:

.. code-block:: text

   FAIL  goals        7 of 8 items passed, 0 s
           fail cell_area_um2: 8.46e+05 (at most 8.4557e+05)

Every other check of ``signoff/frer_power.toml`` passed, among them:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       7 of 7 items passed      (placement: frozen.except allows 740 changes)
   PASS  equiv        6 of 6 items passed
   PASS  power        8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        20 of 20 items passed
   PASS  mutants      2 of 2 items passed

2. Figures
----------

The table gives sign-off's worst register checks of the power ECO layout
per mode and corner, with release 1.2's from the same run in brackets.
Paths through the SRAMs rest on their typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - func, ss_100C_1v60
     - +0.442 (+0.410)
     - +0.429 (+0.464)
     - +1.803 (+2.669)
     - +0.386 (+0.429)
   * - func, tt_025C_1v80
     - +3.303 (+3.233)
     - +0.132 (+0.223)
     - +3.990 (+4.408)
     - +0.203 (+0.225)
   * - func, ff_n40C_1v95
     - +3.577 (+3.531)
     - +0.072 (+0.129)
     - +4.865 (+5.116)
     - +0.127 (+0.143)
   * - shift, ss_100C_1v60
     - +11.880 (+12.395)
     - +0.429 (+0.464)
     - not timed
     - not timed
   * - shift, tt_025C_1v80
     - +15.175 (+15.415)
     - +0.063 (+0.223)
     - not timed
     - not timed
   * - shift, ff_n40C_1v95
     - +16.474 (+16.614)
     - +0.056 (+0.126)
     - not timed
     - not timed

Other figures of the power ECO layout (release 1.2 in brackets): power
161.02 mW (161.54), of it internal 99.13, switching 24.73 and leakage 0.161
mW; cell area 846,000 um2 (869,491); 81,450 placed cells (81,952); 49.29 %
utilization (49.61 %); 740 cells removed, 8,396 resized, 228 added by the
router's antenna repair, 0 moved; 18,343 nets rerouted; 0 router and DRC
violations; IR drop 0.021 % (0.022 %).

3. Project checks
-----------------

The project's checks ran in the same ``make signoff``, after the sign-off
runs whose parasitics they read:

.. list-table::
   :header-rows: 1

   * - Check
     - Layout
     - Result
   * - ``make power-hold-cells``
     - power ECO
     - PASS, 743 hold cells, goal at most 757
   * - ``make power-scan-flush``
     - power ECO
     - PASS, 8 chains, 1871 shifts
   * - ``make power-reset-check`` (routed netlist)
     - power ECO
     - PASS; ``scan_out`` reported as test data, ``xxxxxxx0`` after reset
   * - ``make power-clock-report``
     - power ECO
     - PASS; core tree 3.478 ns, skew 0.447 ns at ss_100C_1v60 (1.342, 0.195
       ns at ff_n40C_1v95); receive trees 1.601 to 2.036 ns, skew at most
       0.114 ns
   * - ``make power-link-drop-timing``
     - power ECO
     - PASS, 20 of 20 runs (16 single-port, 4 for ports 0 and 2 at once), the two corners side by side in 2137 s
   * - ``make eco-scan-flush``, ``eco-reset-check``, ``eco-clock-report``
     - release 1.2
     - PASS; core tree 3.497 ns, skew 0.460 ns at ss_100C_1v60
   * - ``make eco-link-drop-timing`` (ports 0 and 3)
     - release 1.2
     - PASS, 8 of 8 runs, 1288 s

The hand-off views of the power ECO layout were built by ``make
handoff-compare handoff-figures`` from the working tree after c855fd9 on the
clone's database and DEF (the targets of ``make power-handoff``), beside the
release run: ``handoff_check: PASS``, 14 of 14 views, and the models agree
with the block within 11.1 ps at ss_100C_1v60 (``reg_rdata[29]``), 6.0 ps at
tt_025C_1v80 and 2.6 ps at ff_n40C_1v95, in 2142 s.

In the link-drop runs at ff_n40C_1v95 the pair of ports 0 and 2 passed both
frame kinds (386 of 386 steps); every single-port run passed too.

4. Release bars
---------------

``signoff run signoff/frer_power.toml --release -j 6`` started in the same
clone as soon as the power ECO's run had recorded its figures. It compared
the locked files and every recorded figure, and failed on the cell-area goal
alone, in 4967 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       462 of 462 items passed
   FAIL  goals        7 of 8 items passed
   SIGNOFF FAIL frer_power (not signed off): 31 passed; failed: goals; not applicable: levels, faults
