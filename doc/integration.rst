.. ============================================================================
.. integration.rst - Integration notes for the frer block
.. ============================================================================

===================================
Clatskanie-FRER integration notes
===================================

The ``frer`` block is delivered as a hard macro in sky130hd, 2425.12 x 3155.20
um, with ten SRAMs inside. Its pins, registers and cycle behaviour are given
in Clatskanie-FRER interfaces, and its resets and clock stop in the
Clatskanie-FRER reset and clock-stop note. The figures below are from the
ECO layout of release 1.2 (built from commit 3ce169d), measured by
``make eco-handoff``, where they changed from release 1.1 (clock latencies,
scan chains and power), and otherwise from the layout of release 1.1 (commit
34ab87d), measured by ``make handoff-figures``,
``make clock-report`` and the sign-off run recorded in ``runs/signoff.csv``.

Release 1.3, the second power ECO layout of commit ca2e97c (DEF md5
7033f6f9), passed all three sign-off configurations in the release run of
that commit but is not signed off. The project's clock report reads its core
tree's insertion delay at ss_100C_1v60 as 3.505 ns against at most 3.5 ns,
with 0.462 ns of skew, so these notes describe release 1.2. Its ports, pins,
outline, trees and scan chains are those of release 1.2. Its core tree reads
1.349 ns with 0.196 ns of skew at ff_n40C_1v95, and its receive trees 1.601
to 2.052 ns with at most 0.114 ns of skew at ss_100C_1v60. Its models agree
with the block within 11.1 ps (ss), 6.0 ps (tt) and 2.7 ps (ff), and it takes
160.98 mW at the workload (release run of ca2e97c, with
``make handoff-compare`` on its layout).

Release 1.5, the FIFO and recovery ECO of commit 4e9f0c7 on release 1.3's
layout (DEF md5 9b2e6d6c), with the RTL mends of release 1.4, is not signed
off for the same reason: its core tree reads 3.505 ns with 0.462 ns of skew
at ss_100C_1v60, as release 1.3's. Its ports, pins, outline and core tree
are those of release 1.3, and its scan chains hold 36 more flops
(``build/fix_eco/layout/scan_chains.txt``). Its receive trees read 1.633 to
2.160 ns with at most 0.200 ns of skew at ss_100C_1v60, its models agree
with the block within 11.1 ps (ss), 6.0 ps (tt) and 2.7 ps (ff), and it
takes 161.22 mW at the workload (``make fix-clock-report``, ``make
fix-handoff`` and its sign-off run in the working checkout,
``runs/fix_eco.rst``).

1 Views
=======

``make handoff`` builds the views below from the routed database into
``build/handoff`` and fails when one is missing or empty.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``frer.gds``
     - Layout with the SRAMs and the kit's cells merged, and pin shapes on
       the pin layer and as drawn metal
   * - ``frer.lef``
     - Abstract with pins on the sides of section 6, supply pins on met5 and
       obstructions on met1 to met5
   * - ``frer.v``
     - Routed, scan-stitched netlist, the one sign-off judged
   * - ``frer_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports, for the parent's LVS
   * - ``frer_ss_100C_1v60.spef``, ``frer_tt_025C_1v80.spef``,
       ``frer_ff_n40C_1v95.spef``
     - Parasitics per corner, extracted as sign-off extracts them (maximum,
       typical and minimum RC)
   * - ``frer_ss_100C_1v60.lib``, ``frer_tt_025C_1v80.lib``,
       ``frer_ff_n40C_1v95.lib``
     - Timing models per corner in the functional mode, each written with
       one corner loaded. Paths through the SRAMs rest on their typical view
       and are estimates, as the models state.
   * - ``frer_func_ss_100C_1v60.sdc``, ``frer_func_tt_025C_1v80.sdc``,
       ``frer_func_ff_n40C_1v95.sdc``, ``frer_shift.sdc``
     - Standalone constraints with every reference resolved to plain
       numbers. The functional budgets count from registers whose arrival
       differs by corner, so that mode has one file per corner.

The models agree with the block's own timing to 0.1 ps in setup, hold and
clock latency at every compared pin and corner of release 1.1, where output
maxima of the models lay up to 11.3 ps later than the block at ss_100C_1v60
(all on ``reg_rdata``) and output minima up to 3.8 ps earlier. On the ECO
layout of release 1.2 the largest difference of the 492 compared values is
11.4 ps at ss_100C_1v60 (``reg_rdata[10]``), 6.8 ps at tt_025C_1v80 and 2.6
ps at ff_n40C_1v95, so the models err on
the safe side of the parent's setup and hold checks.
Release 1.0's model gave ``reg_rdata[29]`` 1.46 ns more than the block: there
one ECO buffer beside ``scan_out[7]`` drove both ports from the register; on
release 1.1 each port has a driver of its own and the pin is within 10.7 ps
(``runs/handoff_models.rst``). Each SDC read back into a fresh timing session
gives the block's worst slack per clock (``runs/handoff_sdc.rst``).

2 Clocks
========

The block takes six clock pins. All functional clocks are asynchronous to
each other, and every crossing inside the block is synchronized. The table
gives the earliest and latest rising arrival at the clock pins of the
registers, latches and SRAMs behind each pin, derates included, for balancing
with the neighbouring blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 15 15 15 15

   * - Pin
     - Clock
     - Mode
     - ss min (ns)
     - ss max (ns)
     - ff min (ns)
     - ff max (ns)
   * - ``core_clk``
     - ``core_clk``
     - func
     - 2.743
     - 3.491
     - 1.036
     - 1.344
   * - ``mgmt_clk``
     - ``mgmt_clk``
     - func
     - 5.094
     - 5.658
     - 1.908
     - 2.124
   * - ``rx0_clk``
     - ``rx0_clk``
     - func
     - 1.385
     - 1.620
     - 0.535
     - 0.632
   * - ``rx1_clk``
     - ``rx1_clk``
     - func
     - 1.394
     - 1.591
     - 0.539
     - 0.622
   * - ``rx2_clk``
     - ``rx2_clk``
     - func
     - 1.361
     - 1.607
     - 0.526
     - 0.628
   * - ``rx3_clk``
     - ``rx3_clk``
     - func
     - 1.734
     - 2.029
     - 0.670
     - 0.794
   * - ``mgmt_clk``
     - ``scan_clk``
     - shift
     - 3.481
     - 5.776
     - 1.313
     - 2.192

The specification asks for a core tree of at most 3.5 ns with a skew of at
most 0.6 ns at ss_100C_1v60, SRAM clock pins included. On the ECO layout of
release 1.2 ``make eco-clock-report`` gives 3.497 ns with 0.460 ns of skew
for the core tree at ss_100C_1v60, and 1.347 ns with 0.198 ns of skew at
ff_n40C_1v95, as on release 1.1 (release run of 1.2). The table above comes from
``make handoff-figures`` on the same layout, timed by the router's timer on
the hand-off SPEF. It counts every register, latch and SRAM clock pin behind
the pin, the clock gates' latches included, so its earliest core arrival lies
below the clock report's (3.037 ns), and its latest lies 7 ps below.
The receive trees meet their 3.0 ns and 0.5 ns. In shift mode every tree
starts at ``mgmt_clk``.

3 Port budgets
==============

Every output is driven from a register. The parent must meet the budgets
below, given as the external delay on each side of the pin. Receive and scan
budgets count from their clock pin, and the others from the mean clock
arrival at the registers of their domain inside the block, which the
standalone SDC files give as plain numbers.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Pins
     - Clock
     - External delay (ns)
   * - ``rxN_data``, ``rxN_ctrl``, ``rxN_err``
     - ``rxN_clk``
     - 7.2 input
   * - ``lkup_*`` outputs and inputs
     - ``core_clk``
     - 8.3 each way. The classifier answers in exactly the fourth core cycle
       after the request.
   * - ``out_*`` and ``out_ready``
     - ``core_clk``
     - 5.8 each way
   * - ``reg_*``
     - ``mgmt_clk``
     - 20 each way
   * - ``scan_in``, ``scan_out``
     - ``mgmt_clk`` (shift)
     - 0 to 20

Ports are specified with a ``sky130_fd_sc_hd__buf_2`` driver and a 20 fF load.

4 Power
=======

The supplies are ``VDD`` and ``VSS``, which also feed the SRAMs (their
``vccd1`` and ``vssd1``). The grid inside the block uses met1 rails, met4
vertical straps and met5 horizontal straps, and the parent connects on the
met5 straps. At the workload the block takes 161.54 mW at tt_025C_1v80,
77.69 mW of it in the SRAMs and 29.90 mW in the clock trees (release 1.2 in
the release run of ca2e97c). Its static IR drop is 0.022 % of the
supply with ideal sources at its met5 pins, so 2.978 % of the 3 % budget
is left to the parent's grid above the block.

5 Scan
======

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, each starting
and ending on management-clock registers near the south edge, with a lockup
latch wherever a chain changes clock tree. The table gives their lengths in
the final layout, 14,109 flops in all.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 14 14 24

   * - Chain
     - From
     - To
     - Flops
     - Lockups
     - Trees passed
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1757
     - 2
     - mgmt, core
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1759
     - 2
     - mgmt, core
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1765
     - 2
     - mgmt, core
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1757
     - 2
     - mgmt, core
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1799
     - 2
     - mgmt, core
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1757
     - 2
     - mgmt, core
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1757
     - 4
     - mgmt, core, rx0, rx1
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1758
     - 4
     - mgmt, rx1, rx2, rx3

6 Modes and pins
================

The mode pins take the settings below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``core_clk``, ``rxN_clk``, ``mgmt_clk`` on their own pins
   * - Shift
     - 1
     - 1
     - Every tree from ``mgmt_clk`` at up to 25 MHz. Resets are held off,
       and ``chip_rst_n`` and ``link_up`` may toggle.

The pins lie on the die edges below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``rxN_clk``, ``rxN_data``, ``rxN_ctrl``, ``rxN_err``, each port level
       with its band
   * - East
     - ``core_clk``, ``lkup_*``, ``out_*``
   * - South
     - ``mgmt_clk``, ``reg_*``, ``chip_rst_n``, ``link_up``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

7 Rules for the parent
======================

- Keep the pin sides above, and route to each pin from its own edge.
- Keep other cells and routing out of the block's outline. The block uses
  met1 to met5 for signals and its grid, so the parent must not route over
  it on those layers, and joins its supplies on the met5 straps only.
- Balance the parent's clock trees to the latencies of section 2, and
  budget the parent's IR drop within what section 4 leaves.
- ``link_up[N]`` must be low while ``rxN_clk`` is stopped, and a low pulse
  must last at least one core period (12.8 ns).
- ``core_clk`` and ``mgmt_clk`` must run whenever ``chip_rst_n`` is released.
- Hold ``scan_mode`` and ``scan_en`` low in functional operation.
- Ignore ``scan_out`` in functional operation. Seven of the eight chains end
  on registers without a reset, so those outputs are unknown after reset
  until the registers are first written (four-state reset check on the
  routed netlist of release 1.3).
