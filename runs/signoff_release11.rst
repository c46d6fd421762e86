.. ============================================================================
.. signoff_release11.rst - Sign-off of the release 1.1 layout from a fresh clone
.. ============================================================================

Sign-off of the release 1.1 layout
==================================

The release 1.1 layout was built and judged by ``make signoff PNR_THREADS=8
SYNTH_THREADS=8 SIGNOFF_CORES=8`` in a fresh clone of commit 34ab87d with an
empty build folder. The clone lay beside the project's folder, so sign-off's
``lock`` check ran. The target builds every stage from synthesis to the ECO
stage (16 minutes), runs ``signoff run signoff/frer.toml -j 8 --record --out
build/signoff/frer`` and then the project's scan shift check, reset check,
clock report and link-drop timing run on the same layout. The ECO stage's DEF
was byte for byte the one of run 4 in ``runs/cts_fixed_leaves.rst``.

1. Verdict
----------

The sign-off run ended with the line below after 4,448 s of its longest
check (DRC), beside a hand-off run and a CI run.

.. code-block:: text

   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` wrote 60 figures to ``runs/signoff.csv``; against release 1.0 seven
changed: cell area 864,298 to 857,912 um2, setup slack +0.930 to +1.076 ns,
hold slack +0.104 to +0.127 ns, power 157.23 to 161.02 mW, wire length 4.494
to 4.516 m, and timed and excepted endpoints by one and two.

2. Figures
----------

Worst slacks in ns from the run's report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss_100C_1v60
     - +1.076
     - +0.421
   * - func, tt_025C_1v80
     - +2.807
     - +0.221
   * - func, ff_n40C_1v95
     - +3.288
     - +0.131
   * - shift, ss_100C_1v60
     - +11.354
     - +0.457
   * - shift, ff_n40C_1v95
     - +16.062
     - +0.127

The worst setup path (``g_port[1].u_ingress_lane.word[3]`` to ``word[39]``)
and the worst hold path (``u_reg_port.read_hold[16]`` to ``reg_rdata[16]``,
shift mode) pass no SRAM. Sign-off marks paths through the SRAMs as estimates,
since their views are typical only; the worst of those in the report is
+1.252 ns of setup into the history SRAM at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (6b254fd)
     - Release 1.1 (34ab87d)
   * - Cells after synthesis
     - 55,236
     - 55,236
   * - Placed cells
     - 81,920
     - 80,311
   * - Cell area (um2), utilization (%)
     - 864,298, 49.54
     - 857,912, 49.46
   * - Wire length (m)
     - 4.49
     - 4.52
   * - Power at the workload (mW): total, SRAMs, clock trees
     - 157.23, 77.69, -
     - 161.02, 77.69, 29.73
   * - Static IR drop (%)
     - 0.022
     - 0.022
   * - DRC markers, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Line and branch coverage (%)
     - 98.84, 98.28
     - 98.84, 98.28
   * - Bench runs, time in sign-off
     - 12, 23.4 s
     - 12, 24.8 s

The same two mutants survive as on release 1.0 (9 and 16,
``runs/signoff_release.rst``).

3. Project scripts
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-flush``
     - SCAN FLUSH PASS, 8 chains of 1757 or 1758 flops, 1830 shifts, with
       ``link_up`` and ``chip_rst_n`` low and toggling
   * - ``make reset-check``
     - RESET CHECK PASS, no control output unknown
   * - ``make clock-report``
     - PASS. Core tree 3.497 ns and 0.460 ns of skew at ss_100C_1v60
       against 3.5 and 0.6 ns; 1.347 ns and 0.198 ns at ff_n40C_1v95.
       Receive trees 1.600 to 2.035 ns with at most 0.112 ns of skew.
   * - ``make link-drop-timing``
     - LINK DROP PASS in all 8 runs (ports 0 and 3, express and preemptable
       frames, ss_100C_1v60 and ff_n40C_1v95), 255 to 748 steps each, no
       unknown output, no frame replayed, corrupted or lost; 1,541 s

``make signoff`` exited with status 0 after 122 minutes (beside the hand-off
run and a CI run).

4. Release run
--------------

``signoff run signoff/frer.toml --release -j 8 --out build/signoff/release``
was run on the same layout and build folder, started as soon as the sign-off
run of ``make signoff`` had recorded its figures, beside the project scripts.
It took 76 minutes and ended with the line below. Its ``record`` check found
all 62 recorded items unchanged. No check failed.

.. code-block:: text

   SIGNOFF PASS frer: 31 passed; not applicable: rebuilt, levels, faults

5. Hand-off
-----------

``make handoff-compare handoff-figures`` in the same clone and build folder
wrote and checked every view (14 of 14) and compared the models with the
block (``runs/handoff_models.rst``, section 6). ``make readme-picture`` drew
the layout picture of the README from the same layout.
