.. ============================================================================
.. signoff_release12.rst - Sign-off of the release 1.2 ECO layout
.. ============================================================================

Sign-off of the release 1.2 ECO layout
======================================

The release 1.2 layout was built and judged by ``make signoff THREADS=8`` in
a fresh clone of commit 3ce169d with an empty build folder, beside the
project's folder, so that sign-off's ``lock`` check ran. The target rebuilt
release 1.1 from the frozen files (ECO-stage DEF b26a084b, as released), the
patched copies, their synthesis and the functional ECO (run 5 of
``runs/eco_arbiter.rst``, DEF 06d758f4, the same as the trial build), then
ran both configurations side by side with ``--record`` and the project's
checks on the ECO layout. The build took 17 minutes.

1. Verdicts
-----------

.. code-block:: text

   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record

``record`` wrote the figures of both runs to ``runs/signoff.csv``. Every
check of ``signoff/frer_eco.toml`` passed, among them the three that run 4
failed or did not reach:

.. code-block:: text

   PASS  routing      6 of 6 items passed    (0 of 82510 signal nets open, 0 violations, 0 shorts)
   PASS  lvs          11 of 11 items passed  (624780 instances, 82746 nets, 328 ports compared)
   PASS  drc          (236 KLayout rules)

2. Figures of the ECO layout
----------------------------

The table gives sign-off's worst slack of each kind, mode and corner on the
ECO layout (``signoff/frer_eco.toml``). Paths through the SRAMs rest on
their typical timing views and are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
   * - func, ss_100C_1v60
     - +0.410
     - +0.464
     - +2.669
     - +0.429
   * - func, tt_025C_1v80
     - +3.233
     - +0.223
     - +4.408
     - +0.225
   * - func, ff_n40C_1v95
     - +3.531
     - +0.129
     - +5.116
     - +0.143
   * - shift, ss_100C_1v60
     - +12.395
     - +0.464
     - not timed
     - not timed
   * - shift, tt_025C_1v80
     - +15.415
     - +0.223
     - not timed
     - not timed
   * - shift, ff_n40C_1v95
     - +16.614
     - +0.126
     - not timed
     - not timed

The worst setup path runs from ``g_port[3].u_buffer_manager.head_e[8]`` to
``u_output_arbiter.cand_nearest[3]``, one of the ECO's changed registers
(release 1.1: +1.076 ns). Other figures of the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO layout
     - Release 1.1
   * - Placed cells, cell area
     - 81,952, 869,491 um2
     - 80,311, 857,912 um2
   * - Utilization
     - 49.61 %
     - 49.46 %
   * - Wire length
     - 4.633 m
     - 4.516 m
   * - Power (workload run, tt_025C_1v80)
     - 161.54 mW (77.69 mW in the SRAMs)
     - 161.02 mW
   * - Static IR drop, worst rail
     - 0.022 % (VSS)
     - 0.022 %
   * - Worst slew at ss_100C_1v60
     - 0.422 ns (SRAM address pin), limit 0.5 ns
     - as before
   * - Cells added, removed, moved, resized by the ECO
     - 2,183 (limit 3,351), 557, 12, 3
     - none
   * - Nets rerouted by the ECO
     - 4,626 (limit 5,585)
     - none
   * - Hold cells
     - 1,409
     - 1,403
   * - Output busy at full offered load (workload run)
     - 49.69 %
     - 49.69 %
   * - Mutants caught on the patched bench
     - 28 of 30 (control 20 of 20)
     - not applicable

The six hold cells that the ECO added (``hold49118`` to ``hold49121``,
``hold49159``, ``hold49160``) all feed scan inputs (``SCD``) of chain
neighbours of new or changed arbiter registers, at x from 1508.8 to 1755.8
um and y from 813.3 to 1430.7 um. The stage's own list named only the last
two (section 5).

3. Project checks on the ECO layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make eco-scan-flush``
     - SCAN FLUSH PASS, 8 chains of 1757 to 1799 flops, 1871 shifts
   * - ``make eco-reset-check``
     - RESET CHECK PASS, no control output unknown
   * - ``make eco-clock-report``
     - PASS. Core tree 3.497 ns insertion and 0.460 ns skew at ss_100C_1v60
       against 3.5 and 0.6 ns (release 1.1: 3.497 and 0.460, run 4: 3.501);
       1.347 ns and 0.198 ns at ff_n40C_1v95. Receive trees 1.600 to 2.035
       ns with at most 0.112 ns of skew.
   * - ``make eco-link-drop-timing``
     - LINK DROP PASS in all 8 runs (ports 0 and 3, express and preemptable
       frames, ss_100C_1v60 and ff_n40C_1v95), 253 to 748 steps each, no
       unknown output and no error; 1,101 s
   * - ``make eco-handoff`` (clone of 7da6738, same ECO DEF)
     - PASS, 14 of 14 views; models within 11.4 ps of the block at
       ss_100C_1v60 (largest at ``reg_rdata[10]``), 6.8 ps at tt_025C_1v80,
       2.6 ps at ff_n40C_1v95

4. Release run
--------------

``signoff run signoff/frer_eco.toml --release -j 8 --out
build/signoff/release_eco`` was run in the same clone and build folder,
started as soon as the sign-off runs of ``make signoff`` had recorded their
figures, beside the project's checks. It took 67 minutes and ended with the
line below. Its ``record`` check found all 462 recorded items unchanged, and
no check failed.

.. code-block:: text

   SIGNOFF PASS frer_eco: 32 passed; not applicable: levels, faults

5. Misses and weaknesses
------------------------

* The stage's list of hold cells counts only those added by its passes on
  extracted wires; the four of its repair on placement are missing from it.
* The link-drop timing run drops ports 0 and 3 only, one at a time.
