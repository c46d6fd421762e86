.. ============================================================================
.. power_eco2.rst - Second power ECO on release 1.2
.. ============================================================================

Second power ECO on release 1.2
===============================

The first power ECO (commit c855fd9, ``runs/power_eco.rst``) passed every
sign-off check of ``signoff/frer_power.toml`` but the cell-area goal: 846,000
um2 against at most 845,574 um2. The second ECO starts from the same release
1.2 database (ECO DEF md5 06d758f4), keeps the goals as they were set from
the census, and changes the stage where the records of the first run showed
area or accuracy lost. ``flow/scripts/power_eco.tcl`` at commit ca2e97c is
the second ECO.

1. Causes in the first run
--------------------------

Cells added after the last timing read. After the stage's final timing, a
``repair_antennas`` without options and a second ``detailed_route`` without
the stage's route options cured 231 nets that the metal-only cure had left.
The cells that sign-off counted as added (238, 2,544 um2 in all) were 218
``buf_6``, 2 ``buf_8`` and 1 ``buf_4`` antenna buffers, 7 ``buf_1`` antenna
loads and 10 diodes, six times the miss:

.. code-block:: text

   [INFO ANT-0002] Found 231 net violations.
   [INFO GRT-0015] Inserted 237 diodes.
   [INFO ANT-9403] In place of many diodes: 221 repeaters, 6 gates with an open output.

Most of those nets had become antenna violations because the ECO had
downsized a long net's driver, whose output diffusion drains the charge, or
one of the existing antenna buffers of release 1.1, whose smaller input has
less gate area. In the second ECO's first trial run (section 4) 204 of the
483 changes that antennas took back were such buffers.

Setup view. The stage read the worst functional setup slack at
ss_100C_1v60 0.2 ns below sign-off (+0.213 against +0.410 ns), and its
setup margin of 0.2 ns had been taken from the functional ECO. The worst
path (``g_port[3].u_buffer_manager.head_e[8]`` to
``u_output_arbiter.cand_nearest[3]``) was compared point by point in the
stage's session, once with its own parasitics and once with sign-off's
SPEF of the same layout:

.. list-table::
   :header-rows: 1

   * - Point
     - Stage, own extraction
     - Stage, sign-off's SPEF
     - Sign-off
   * - Clock input, load and slew
     - 34.2 fF, 0.271 ns
     - 33.3 fF, 0.265 ns
     - 33.3 fF, 0.265 ns
   * - Root net of the core tree
     - 263.3 fF
     - 290.6 fF
     - 290.6 fF
   * - Launch clock at the register
     - 3.181 ns
     - 3.291 ns
     - 3.296 ns
   * - Launching register's output net
     - 19.9 fF
     - 18.1 fF
     - 18.1 fF
   * - Data path, clock pin to D
     - 11.385 ns
     - 11.140 ns
     - 11.139 ns
   * - Capture clock at the register
     - 15.698 ns
     - 15.759 ns
     - 15.752 ns
   * - Clock reconvergence pessimism
     - 0.122 ns
     - 0.124 ns
     - 0.137 ns
   * - Setup time
     - 0.641 ns
     - 0.644 ns
     - 0.644 ns
   * - Slack
     - +0.213 ns
     - +0.409 ns
     - +0.410 ns

The derates (5 % on every cell and net, 10 % on the SRAM cells), the SRAM
views (typical, with the same tables), the RC rules (the kit's maximum
rules) and the clock's input slew model were the same; the same figures came
from a session with one scene. The difference is the extractor: the
router's own read up to 10 % more capacitance on signal nets and less on the
clock trunks than sign-off's OpenRCX. The stage now writes a DEF of its
database and has OpenRCX extract each corner as sign-off does (one process
per corner), and each corner's SPEF has sign-off's size to the byte.

Take-backs. The first run took back 243 changes after routing, every
change on or feeding a net over the final slew margin, four levels back,
and kept every cell on 1,463 nets that ran into an SRAM or started over
0.35 ns (1,861 cells).

Reset distribution. Recovery at ss_100C_1v60 fell from +2.669 to +1.803 ns
because buffers between the reset synchronizers and the reset pins were
downsized.

Scenes. The tt_025C_1v80 corner was not among the stage's scenes; shift
hold there fell to +0.063 ns at sign-off.

2. Changes
----------

* Parasitics for every timing read come from OpenRCX, with the kit's
  maximum, nominal and minimum rules at ss_100C_1v60, tt_025C_1v80 and
  ff_n40C_1v95. Both modes are timed at all three corners (six scenes).
* Margins are measured (section 3), not carried over.
* The reset distribution keeps its masters: every cell between a register's
  output and an asynchronous reset or set pin, found by tracing back from
  those pins (377 cells on 395 nets, the reset placement's buffers among
  them). Antenna buffers and diodes keep theirs too.
* The blanket rule for crowded nets is gone. A hold cell goes only if the
  stage's estimate of the merged net's slew (its driver's slew grown with
  the load of both nets, and at least the slew that the far loads saw)
  stays under the final margin; a gate is downsized only if the worst slew
  on its nets, scaled by the ratio of drive strengths, stays under 85 % of
  it.
* Every route of the stage runs with the metal-only antenna cure. The
  antenna check follows each route, before any timing read. A net that
  bridges can't cure takes back the ECO's own changes on it (its driver,
  its changed loads and any removed hold cell that split it), and is routed
  again, up to three rounds. A net with no change left on it gets diodes
  alone, which are counted and named in the log. The stage fails on any
  antenna left and on any cell that a routing step adds.
* After routing, a net over the final slew margin takes back its own change
  first (its driver, its changed loads, whose new pins had it routed again,
  and a removed hold cell that merged it), and the level above only if that
  did not bring it under. A net with no change within four levels takes back
  the resized cell whose li1 had its wires cleared.
* The route step and the report of pins over their slew or load limit are
  shared procedures in ``flow/scripts/eco_procs.tcl``; the functional ECO
  uses the same route step, and its DEF stayed at md5 06d758f4 (trial
  rebuild of the functional ECO stage with the shared step, 8 threads).
* ``make power-frozen-check`` holds the committed frozen table to the two
  DEFs: its names, its counts, the count of cells resized in place in its
  comment, and no cell moved. With the count of the first run's table raised
  by one it failed:

  .. code-block:: text

     eco_frozen: 8397 cells resized by the table's comment, 8396 by the DEFs
     eco_frozen: FAIL, /tmp/frozen_wrong.toml does not match the DEFs (740 taken out, 0 moved, 0 tree sinks added or taken out, 8396 resized in place)

3. Margins
----------

``make power-margins`` runs the stage's set-up on the release 1.2 database,
writes the worst endpoints of every scene and stops, and
``scripts/stage_margins.py`` compares them with sign-off's reports of the
same layout (the ``frer_eco`` run of the first release run). Over sign-off's
1,000 worst endpoints of each mode, corner and side:

.. code-block:: text

   scene     side count worst_signoff worst_stage mean_diff max_over  endpoint of max_over
   func_ss   max   1000        0.4103      0.4086   -0.0153   0.0361  u_lookup_port.rsp_handle[7]$_DFF_P_/D
   func_ss   min   1000        0.4289      0.4291    0.0001   0.0015  g_port[2].u_rx_frontend.cmd_err$_DFF_PP0_/RESET_B
   func_tt   max   1000        2.8086      2.6939   -0.0125   0.0185  u_output_arbiter.out_sop$_DFFE_PP0P_/D
   func_tt   min   1000        0.2234      0.2232    0.0001   0.0019  u_lookup_port.rsp_handle[0]$_DFF_P_/D
   func_ff   max   1000        3.2881      3.2125   -0.0082   0.0103  u_output_arbiter.fifo_count[1]$_DFF_PP0_/D
   func_ff   min   1000        0.1287      0.1285    0.0001   0.0041  u_lookup_port.rsp_handle[2]$_DFF_P_/D
   shift_ss  max   1000       11.3423     11.3422    0.0007   0.0117  g_port[0].u_buffer_manager.head_e[8]$_DFF_P_/SCD
   shift_ss  min   1000        0.4638      0.4628    0.0004   0.0120  u_reg_port.u_ack_sync.stage[0]$_DFF_PP0_/D
   shift_tt  max   1000       14.6959     14.6956    0.0002   0.0079  g_port[2].u_buffer_manager.desc_header[179]$_DFFE_PP_/SCD
   shift_tt  min   1000        0.2234      0.2232    0.0003   0.0078  u_reg_port.u_ack_sync.stage[0]$_DFF_PP0_/D
   shift_ff  max   1000       16.0600     16.0599    0.0003   0.0058  g_port[1].u_ingress_lane.buf_data[47]$_DFFE_PP_/SCD
   shift_ff  min   1000        0.1263      0.1285    0.0002   0.0055  u_reg_port.u_ack_sync.stage[0]$_DFF_PP0_/D
   stage-margins: setup 0.04 ns over every scene
   stage-margins: hold 0.02 ns at ss
   stage-margins: hold 0.01 ns at tt
   stage-margins: hold 0.01 ns at ff

The margins are the most the stage read above sign-off, rounded up to
10 ps: setup 0.04 ns, hold 0.02 ns at ss_100C_1v60 and 0.01 ns at
tt_025C_1v80 and ff_n40C_1v95. The first run's hold margins (0.16 and
0.07 ns) had covered the same extractor difference. The trials' guard band
of 0.03 ns above the floors stays, since a trial times the changed nets
without wires. With the setup floor at 0.04 ns in the stage, sign-off reads
at least 0.004 ns.

4. Runs
-------

Each run started from the release 1.2 ECO database (8 threads) in a folder
of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Decision
   * - Trace of the worst setup path
     - own extraction +0.213 ns, sign-off's SPEF +0.409 ns (section 1)
     - extract with OpenRCX
   * - ``make power-margins``
     - section 3
     - margins 0.04 / 0.02 / 0.01 / 0.01 ns
   * - 1
     - 783 hold cells out, 206 kept by the merged-net estimate at 85 % of
       the margin; 9,090 gates resized; after routing 246 nets with
       antennas, 483 changes taken back for them (204 of them antenna
       buffers of release 1.1), 3 nets left, which took 44 diodes; 41 nets
       over the slew margin, 46 changes taken back; failed: the final slew
       check at -0.017 ns on ``u_output_arbiter.cand_words[30]``, with no
       change within four levels
     - antenna buffers and diodes keep their masters; merged-net estimate
       against the final margin; a net with no change near it takes back the
       cell whose li1 cleared its wires
   * - 2
     - 837 hold cells out, 98 kept by the estimate; 8,820 gates resized
       (20,483 um2); 46 antenna nets, 87 changes taken back, 1 diode;
       failed: final slew check at -0.030 ns on ``net3429``, whose driver
       was unchanged but whose load had been resized, so that it was routed
       again
     - a net's changed loads count as its own change
   * - 3
     - passed (section 5)
     - the stage at commit ca2e97c

5. The stage at commit ca2e97c
------------------------------

Run 3 gave, in the order of the steps:

.. code-block:: text

   eco: 377 cells of the reset distribution on 395 nets keep their masters
   eco: 16369 cells keep their masters, 1442 hold cells free, 64 held by rule
   eco: start func_ss  setup 0.409 hold 0.429 ns
   eco: start func_ff  setup 3.213 hold 0.128 ns
   eco: 838 hold cells removed, 604 kept (98 for the estimated slew of the merged net)
   eco: 8820 cells resized, 20483.4 um2 of cell area saved
   eco: antennas after routing changed, round 1: 46 nets left by the metal-only cure
   eco: antennas after routing changed, round 2: 1 nets left by the metal-only cure
   eco: antenna on eco_slew_net43483 is left with no ECO change on it, and takes a diode
   eco: routed pass 1, 0 paths under a floor, 46 nets over the slew or load margin, 55 changes to take back
   eco: routed pass 2, 0 paths under a floor, 3 nets over the slew or load margin, 4 changes to take back
   eco: routed pass 3, 0 paths under a floor, 1 nets over the slew or load margin, 2 changes to take back
   eco: routed pass 4, 0 paths under a floor, 0 nets over the slew or load margin, 0 changes to take back
   eco: changes taken back, 0 for timing, 61 for slew, 87 for antennas
   eco: final func_ss  setup 0.186 hold 0.287 ns (start 0.409 0.429)
   eco: final func_tt  setup 2.437 hold 0.072 ns (start 2.694 0.223)
   eco: final func_ff  setup 3.052 hold 0.030 ns (start 3.213 0.128)
   eco: final shift_ss setup 11.243 hold 0.345 ns (start 11.342 0.463)
   eco: final shift_tt setup 14.646 hold 0.049 ns (start 14.696 0.223)
   eco: final shift_ff setup 16.032 hold 0.033 ns (start 16.060 0.128)
   eco: final slew check slack 0.002 under the final margin, capacitance check slack 0.0087 (start 0.037 0.0090)
   eco: 1 diodes placed, 0 cells added by routing, 0 antenna violations left
   eco: router's last report lists 0 violations, 0 pins of 18773 routed nets not reached
   eco: 837 hold cells removed, 182 took a shorter delay cell, 8673 cells resized, 18773 nets routed

The one net that kept an antenna with no change of the ECO on it
(``eco_slew_net43483``, a net that the release 1.1 ECO built) was routed
again because a resized cell stood over its li1; one diode cured it, placed
before the timing read. The stage took back 148 changes after routing (61
for slew, 87 for antennas), against 243 in the first run, and kept no cell
by a crowded-net rule, against 1,861. ``eco_frozen.py --power`` lists 837
cells taken out and counts 8,855 resized in place (8,673 gates and 182
delay cells); none moved. ``scripts/hold_cells.py`` counts 646 hold cells.
The DEF's cell area is 844,103 um2 (md5 7033f6f9).

The kept hold cells by the census's groups (``make power-hold-table``):

.. code-block:: text

   group (census, ff_n40C_1v95)                        cells removed  kept  reasons kept
   within one lane gate or west copy                     691     316   375  estimate shift_ff 110, merged slew 91, estimate shift_tt 87, estimate shift_ss 83, trial 4
   input ports -> registers                              405     172   233  estimate func_tt 112, estimate shift_tt 48, port's net 36, estimate func_ss 30, func_ff 5, trial 1, merged slew 1
   lane gate or west copy -> free register               174     170     4  estimate shift_ff 4
   no hold path in the functional mode                    59      38    21  estimate 19, merged slew 1, put back 1
   free -> free register                                  58      50     8  reset distribution 4, merged slew 2, estimate 2
   other pairs                                            56      35    21  port's net 17, merged slew 3, estimate 1
   free register -> lane gate or west copy                48      45     3  reset distribution 3
   management registers among themselves                  12      11     1  reset distribution 1
   total                                                1503     837   666

The tt_025C_1v80 scenes now keep 255 of the cells. The merged-net slew
estimate keeps 98, of which only one net went over the margin in run 1,
where the estimate stood at 85 % of the margin; it overstates the slew of a
short net that a removal joins to a long one.

6. Sign-off and project checks
------------------------------

``make signoff`` in a fresh clone of commit ca2e97c with an empty build
folder (8 threads) rebuilt release 1.1 (ECO-stage DEF md5 b26a084b), release
1.2 (ECO DEF md5 06d758f4) and the power ECO layout (DEF md5 7033f6f9, equal
to run 3), and judged all three with ``--record``:

.. code-block:: text

   SIGNOFF PASS frer_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer_power: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS frer: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run signoff/frer_power.toml --release -j 6`` in the same clone,
started once the power verdict was in, gave ``SIGNOFF PASS frer_power: 32
passed; not applicable: levels, faults`` (lock and record passed).

The project's checks on the power ECO layout, in the same run:

.. code-block:: text

   hold_cells: PASS, 646 hold cells in build/power_eco/layout/frer.def, goal at most 757
   eco_frozen: PASS, signoff/frer_power_frozen.toml matches the DEFs (837 taken out, 0 moved, 0 tree sinks added or taken out, 8855 resized in place)
   SCAN FLUSH PASS: 8 chains, 1871 shifts
   RESET CHECK PASS: out_valid=0 lkup_valid=0 reg_ack=0 scan_out=xxxxxxx0 (test data, not checked) at 3261000
   tree     sinks      min_ns insertion_ns   skew_ns insertion_max  skew_max  result
   core     11302       3.043       3.505     0.462           3.5       0.6  MISS
   rx3        689       1.939       2.052     0.114           3.0       0.5  PASS
   clock_report: FAIL, 1 tree(s) missed or not found
   link-drop-timing: 12 passed, 0 failed      (ss_100C_1v60)
   link-drop-timing: 12 passed, 0 failed      (ff_n40C_1v95)

The clock report failed at ss_100C_1v60: the core tree's insertion delay is
3.505 ns against 3.5 ns (skew 0.462 ns; at ff_n40C_1v95 1.349 and 0.196 ns).
The ECO keeps every clock cell's master, but it routed 121 clock nets again
because their li1 lay within spacing of a resized cell (117 in the first
ECO, whose tree read 3.478 ns). The latest sink's path was not traced. The
miss is the pending row ``power_core_tree_insertion``, and ``make signoff``
exited with an error for it. The hand-off views of the layout (``make
handoff-compare`` with the clone's layout) passed, 14 of 14, with the models
within 11.1 ps (ss), 6.0 ps (tt) and 2.7 ps (ff) of the block.

During the release run a hand-off command given from the working copy with
the clone's build folder re-ran the floorplan and part of placement into
that folder, because ``handoff`` depends on ``eco`` and the stage stamps
hash their input paths. It was stopped after three minutes. Every file it
rewrote is byte-equal to the first release build's, the two stamps it
changed were written back with the values that the clone computes, and no
later stage or layout was touched; the hand-off then ran with ``make -o eco``.

7. Before and after
-------------------

The table compares release 1.2, the first power ECO (release run of
c855fd9) and this ECO (release run of ca2e97c), all sign-off figures of
their runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First ECO
     - This ECO
   * - Cell area (goal at most 845,574 um2)
     - 869,491 um2
     - 846,000 um2
     - 844,103 um2
   * - Power at the workload (goal at most 161.26 mW)
     - 161.54 mW
     - 161.02 mW
     - 160.98 mW
   * - Hold cells (goal at most 757)
     - 1,483
     - 743
     - 646
   * - Cells removed, resized, added
     -
     - 740, 8,396, 228
     - 837, 8,855, 0 (sign-off's count; the stage placed one diode)
   * - Nets routed again
     -
     - 17,645
     - 18,773
   * - Utilization
     - 49.61 %
     - 49.29 %
     - 49.26 %
   * - Setup func ss / tt / ff (ns)
     - +0.410 / +3.233 / +3.531
     - +0.442 / +3.303 / +3.577
     - +0.188 / +3.305 / +3.578
   * - Hold func ss / tt / ff (ns)
     - +0.464 / +0.223 / +0.129
     - +0.429 / +0.132 / +0.072
     - +0.265 / +0.068 / +0.028
   * - Setup shift ss / tt / ff (ns)
     - +12.395 / +15.415 / +16.614
     - +11.880 / +15.175 / +16.474
     - +12.266 / +15.368 / +16.591
   * - Hold shift ss / tt / ff (ns)
     - +0.464 / +0.223 / +0.126
     - +0.429 / +0.063 / +0.056
     - +0.343 / +0.049 / +0.030
   * - Recovery func ss, removal func ff (ns)
     - +2.669, +0.143
     - +1.803, +0.127
     - +2.665, +0.143
   * - Core tree at ss (insertion, skew)
     - 3.497, 0.460 ns
     - 3.478, 0.447 ns
     - 3.505, 0.462 ns (misses 3.5)
   * - Receive trees at ss (insertion, skew)
     - 1.600 to 2.035, at most 0.112 ns
     - 1.601 to 2.036, at most 0.114 ns
     - 1.601 to 2.052, at most 0.114 ns
   * - Static IR drop
     - 0.022 %
     - 0.021 %
     - 0.021 %

Power by group on this ECO (``make power-groups`` on the release run):
SRAMs 77.688 mW (estimate), clock trees 29.922, registers 44.642, clock
gates 0.099, hold cells 0.180, other delay cells 0.027, buffers and
inverters 6.431, other gates 1.988 mW (release 1.2: 77.690, 29.903, 44.658,
0.099, 0.311, 0.033, 6.811, 2.032 mW).
