.. ============================================================================
.. signoff_release13b.rst - Release run of the second power ECO
.. ============================================================================

Release run of the second power ECO
===================================

``make signoff`` ran in a fresh clone of commit ca2e97c with an empty build
folder (8 threads), started at 08:27 and ended at 11:04. The three layouts
were rebuilt: release 1.1 (ECO-stage DEF md5 b26a084b), release 1.2 (ECO
DEF md5 06d758f4) and the power ECO (DEF md5 7033f6f9). ``signoff lock`` in
the clone passed before the run.

1. Verdicts
-----------

.. code-block:: text

   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer_power: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/frer_power.toml --release -j 6 --out
build/signoff/release_power``, started when the power verdict was in
(10:26), ended at 11:25 with ``SIGNOFF PASS frer_power: 32 passed; not
applicable: levels, faults``. The figures of ``--record`` are in
``runs/signoff.csv``.

The power configuration's goals and main figures:

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   cell_area_um2=8.441e+05 power_mw=160.98 setup_slack_ns=0.18793 hold_slack_ns=0.027741

2. Project checks
-----------------

On release 1.2: scan flush, reset check and clock report passed, and the
link-drop runs passed 8 of 8. On the power ECO layout: hold cells 646
(PASS), frozen table check PASS, scan flush PASS (8 chains, 1,871 shifts),
four-state reset check on the routed netlist PASS, link-drop runs 24 of 24
(12 at each corner, ``ports 1 and 3 lag -3`` among them), and the clock
report FAILED on the core tree at ss_100C_1v60 (3.505 ns against 3.5 ns).
``make signoff`` therefore exited with an error. The hand-off views of the
clone's power layout passed 14 of 14 (``runs/power_eco2.rst``, section 6).

3. Not run
----------

The hand-off was run from the working copy on the clone's layout, not by
``make signoff``. The latest sink of the core tree was not traced.
