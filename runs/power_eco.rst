.. ============================================================================
.. power_eco.rst - Power and area recovery ECO on release 1.2
.. ============================================================================

Power and area recovery ECO on release 1.2
==========================================

Release 1.2 (commit 3ce169d, ECO DEF 06d758f4) carries 1,483 hold cells by
the count of ``scripts/hold_cells.py`` (1,409 named ``hold*`` and 74 other
delay cells off the clock nets and port buffers), and the gates that repair
sized for the tree stage's estimates. The power ECO
(``flow/scripts/power_eco.tcl``, ``make power-eco``) starts from the release
1.2 ECO database, takes out hold cells that no hold check needs, gives the
kept ones a shorter delay cell where that suffices, and downsizes gates with
spare setup slack in place. Registers, clock gates, lockup latches, port
buffers and every cell with a pin on a clock net keep their masters. The
census that set its margins and goals is in ``runs/power_census.rst``,
``runs/power_hold_census.rst`` and ``runs/power_padding.rst``.

1. Method
---------

The stage loads four scenes in one session: the functional and shift modes
at ss_100C_1v60 and ff_n40C_1v95, with the specification's 5 % OCV and a
10 % derate on the SRAMs, whose views are typical only. The design has no
generated clock, so the slow corner's latency does not reach the fast scene.
It extracts the routed wires itself, with the kit's maximum RC rules at the
slow corner and the minimum rules at the fast one, as sign-off does.

Every change is made in a trial (``begin_trial``), timed, and kept only if
no scene's worst setup or hold slack falls under its floor and no slew or
capacitance check gets worse. A batch that fails is taken back. The cells
on the failing paths, or with a net on them, are then tried apart from the
rest, and a batch with none found is halved down to single cells. The trials
time the changed nets without wires, so their floors lie 0.03 ns above
those that the routed layout must meet.

* Hold cells. A cell is a candidate if the worst hold path through it, less
  its own delay, keeps the margin and the guard band in every scene. Within
  a round no two candidates share an endpoint or a path. Rounds repeat until
  no candidate is left.
* Shorter delay cells. Each kept cell is swapped at once in a trial for the
  next shorter delay cell of its width or less (``dlygate4sd3_1`` to
  ``sd2_1`` to ``sd1_1``, ``clkdlybuf4s50_1`` down to ``s15_1``), its delay
  on each path is read, and the trial is taken back. A swap whose estimate
  keeps the margins is then tried as the removals were.
* Downsizing. A gate is resized to the smallest size of its function and no
  larger width whose estimated delay, with the cell's delay scaled by the
  ratio of drive strengths, keeps 0.05 ns over the setup floor, and whose
  output slew scaled the same way stays under 85 % of the limit less the
  final margin. Three rounds are made.

The nets of removed, swapped and resized cells lose their wires, and so do
nets with li1 within spacing of a resized cell (``clear_under`` in
``flow/scripts/eco_procs.tcl``). Global route runs incrementally and
detailed route follows, with no step after it. The stage extracts again
and reads every scene. A resized or swapped cell on or beside a path under
a floor, or whose output is over the final slew margin, takes its old cell
again, and a removed hold cell whose merged net lies on such a path is put
back where it stood, under its own name. This repeats up to four times. The
stage fails if a floor is still missed, if the router's last report lists a
violation, or if a pin of a routed net is left unreached.

2. Margins
----------

On the release 1.2 layout the stage's worst hold slack per scene, against
sign-off's, was:

.. list-table::
   :header-rows: 1

   * - Scene
     - Stage, one set of rules (ns)
     - Stage, rules per corner (ns)
     - Sign-off (ns)
   * - func, ss_100C_1v60
     - +0.449
     - +0.449
     - +0.464 (removal +0.429)
   * - func, ff_n40C_1v95
     - +0.138
     - +0.120
     - +0.129
   * - shift, ss_100C_1v60
     - +0.456
     - +0.456
     - +0.464
   * - shift, ff_n40C_1v95
     - +0.138
     - +0.092
     - +0.126

Per hold cell, on the same endpoint as the census, the stage with the
maximum rules at both corners read the slack up to 0.161 ns above sign-off
at ff_n40C_1v95. With the rules per corner the bypassed slack (the worst
path's slack less the cell's delay) of the paths left under 0.5 ns lay at
most 0.050 ns (func) and 0.066 ns (shift) above sign-off at ff_n40C_1v95,
and at most 0.100 ns (func) and 0.155 ns (shift) above it at ss_100C_1v60.
The margins round these up: 0.07 ns at ff_n40C_1v95 and 0.16 ns at
ss_100C_1v60. The setup margin is 0.2 ns, as in the functional ECO; the
stage read the worst setup slack 0.2 ns below sign-off (+0.213 against
+0.410 ns). Changed nets must end 5 % under the SDC's 0.5 ns slew limit.

3. Goals
--------

The goals were set from the census before the ECO stage ran under make,
and are not loosened:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Derivation
   * - Power at the workload (``power_mw``)
     - at most 161.26 mW
     - 161.54 mW less 0.102 mW for the 726 hold cells that the census
       found removable together with 0.10 ns left, and 0.173 mW for the
       5,284 gates that it found downsizable on their own to the smallest
       size
   * - Cell area (``cell_area_um2``)
     - at most 845,574 um2
     - 869,491 um2 less 4,268 and 19,649 um2 for the same cells
   * - Hold cells (``make power-hold-cells``)
     - at most 757
     - 1,483 less the 726 of the census

Trial runs of the stage script on a copy of the release build (section 4)
ran before these goals were written down; the goals take no figure from
them.

4. Runs
-------

Each run below started from the release 1.2 ECO database, in a folder of
its own, and is listed with what it decided.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Result
     - Decision
   * - 1
     - one set of rules (max), hold margin 0.05 ns, no guard band
     - 837 hold cells out in five rounds; the shorter-delay step tried each
       kept cell in bisection and had not ended after 5 minutes
     - stopped; read the shorter cells' delays in one trial first
   * - 2
     - as run 1, failing batches halved only
     - the blame of a failing batch found no cell: the path search took
       its slack bound in seconds, and the timer's names kept escapes
     - bound in ns, names compared without escapes
   * - 3
     - as run 2, to the end
     - 8,954 cells resized (23,986 um2); after routing 4 paths under a
       floor and 34 outputs over the slew margin, 34 cells and one hold cell
       put back; func ss setup +0.182 ns and shift ff hold +0.047 ns under
       their floors after two passes; the put-back hold cell came back under
       a new name, and the kept-cell table stopped on it
     - guard band of 0.03 ns in the trials, up to four passes, the put-back
       cell renamed to its own name
   * - 4
     - rules per corner, margins 0.16 / 0.07 ns, guard band in the floors
       but not in the estimates
     - most hold batches failed by less than the guard band
     - estimates take the guard band off too
   * - 5
     - as run 4 with that fix
     - 784 hold cells out, 187 shorter delay cells, 8,916 gates resized,
       18,397 nets routed, no router violation, every floor met
     - run under make at commit bfe4737 (6)
   * - 6
     - run 5 under make, then ``signoff run signoff/frer_power.toml
       --only timing,layout,logic,decks,project``
     - ``slack``, ``equiv``, ``routing``, ``antenna`` and ``power`` passed
       (instances 0.55 mW under release 1.2); ``electrical`` failed on 16
       SRAM data pins over the 0.5 ns slew limit (worst
       ``g_port[3]...u_sram_lo.u_macro/din0[13]``, 0.610 ns) and on
       ``scan_out[7]``, whose only buffer had been a hold cell; ``frozen``
       failed because a cell resized in place is no change to the placement
       check, so its name in ``except`` matched nothing
     - slew read at every pin of a changed cell's nets, not at its output;
       cells on a port's net keep their masters; the frozen table lists the
       removed cells only
   * - 7
     - run 6's fixes
     - stalled: the supply nets count as port nets, so every cell was held
     - supply nets left out of that rule
   * - 8
     - run 7's fix
     - after routing three nets were over the slew limit with no changed
       cell on them, and the stage failed
     - nets into the SRAMs, and nets over 0.35 ns at the start, keep their
       drivers and hold cells
   * - 9
     - run 8's fix
     - passed, but one net the ECO touched ended at 0.488 ns, within 3 % of
       the limit, which sign-off's extraction reads about 3 % slower
     - after routing, every net must end under the final margin (0.475
       ns), and changes on or feeding a net over it are put back
   * - 10
     - run 9's fix
     - ``din0[13]`` of port 3's low SRAM at 0.50 ns with no changed cell on
       its net: the driver of the inverter that feeds it had been resized
     - the cells driving the inputs of a net's driver count as on the net
   * - 11
     - run 10's fix, one level of drivers
     - the feeding buffer took its size again, but ``din0[13]`` stayed at
       0.50 ns: a buffer two levels up had been resized too
     - drivers followed back four levels
   * - 12
     - run 11's fix
     - 216 changes taken back after routing; putting back a hold cell whose
       recorded load was another removed hold cell of its chain stopped the
       stage
     - a chain comes back from its far end
   * - 13
     - run 12's fix
     - 44 router violations after the put-back: the router's antenna cure
       had placed repeaters in sites freed by the ECO, where cells then had
       to come back
     - antennas cured with metal only in the ECO's routes
   * - 14
     - run 13's fix
     - 19 violations, VDD to VSS shorts among them: a restored hold cell
       took its orientation after its place and stood flipped
     - orientation set first, and the place and orientation checked
   * - 15
     - run 14's fix
     - see section 5
     - settings of the stage at commit c855fd9

5. The stage at commit c855fd9
------------------------------

Run 15 (8 threads, on the release 1.2 database) gave, in the order of the
steps:

.. code-block:: text

   eco: 15521 cells keep their masters, 1450 hold cells
   eco: start func_ss  setup 0.213 hold 0.449 ns
   eco: start func_ff  setup 3.234 hold 0.120 ns
   eco: start shift_ss setup 11.435 hold 0.456 ns
   eco: start shift_ff setup 16.115 hold 0.092 ns
   eco: 1463 nets reach an SRAM or a slew over 0.35 ns, 1861 cells on them keep their masters
   eco: hold round 1, 592 tried, 591 removed
   eco: hold round 6, 1 tried, 1 removed
   eco: 746 hold cells removed, 679 kept
   eco: delay round 1, 630 kept cells with a shorter cell, 183 tried, 183 swapped
   eco: resize round 1, 7964 tried, 7956 resized
   eco: 8451 cells resized, 22086.2 um2 of cell area saved
   eco: 1297 nets with li1 under 8634 resized cells lose their wires
   eco: detailed route changed, 0 violations
   eco: routed pass 1, 0 paths under a floor, 213 changes to take back
   eco: func_ss max miss -0.702 ns at g_port[0].u_ingress_lane.word[11]$_DFFE_PP_/D
   eco: routed pass 2, 1 paths under a floor, 30 changes to take back
   eco: routed pass 3, 0 paths under a floor, 0 changes to take back
   eco: final func_ss  setup 0.214 hold 0.404 ns (start 0.213 0.449)
   eco: final func_ff  setup 3.100 hold 0.099 ns (start 3.234 0.120)
   eco: final shift_ss setup 11.316 hold 0.418 ns (start 11.435 0.456)
   eco: final shift_ff setup 16.080 hold 0.090 ns (start 16.115 0.092)
   eco: final slew check slack 0.001 under the final margin, capacitance check slack 0.0083 (start 0.048 0.0101)
   eco: router's last report lists 0 violations, 0 pins of 17645 routed nets not reached
   eco: 740 hold cells removed, 182 took a shorter delay cell, 8214 cells resized, 17645 nets routed

The 33 hold cells on port nets (one of them the only buffer of
``scan_out[7]``) and the cells on the 1,463 crowded nets stayed. 34 trial
batches were taken back. After routing, 243 changes were taken back in two
passes (237 gates, 6 hold cells) because they stood on or fed a net over the
final slew margin; putting back the first 213 left one setup path of the
functional mode at -0.702 ns at ss_100C_1v60 until the second pass took its
changes back too. ``eco_frozen.py --power`` lists 740 cells taken out and
counts 8,396 resized in place (8,214 gates and 182 delay cells); none moved
and no tree sink changed. ``scripts/hold_cells.py`` counts 743 hold cells,
against the goal of at most 757.

The kept hold cells by the census's groups (``scripts/hold_kept.py`` on
this run's table and the census; "estimate" means the cell's worst path less
its delay kept under the margin and guard band in the view named, "trial"
that its trial broke a floor, "held" that a rule kept it, and "ports" counts
port buffers that hold repair had made delay cells):

.. code-block:: text

   group (census, ff_n40C_1v95)              cells removed kept ports  reasons kept
   within one lane gate or west copy           691     293  398     0  estimate shift_ff 327, shift_ss 67; put back 2; trial 2
   input ports -> registers                    405     152  234    19  estimate func_ff 147, shift_ff 48, func_ss 17; held on a port's net 17; trial 3; held near the slew limit 2
   lane gate or west copy -> free register     174     137   37     0  estimate shift_ff 29; held near the slew limit 5; put back 3
   no hold path in the functional mode          59      36   23     0  estimate shift_ff 10, shift_ss 10; held near the slew limit 3
   free -> free register                        58      55    3     0  estimate shift_ff 1, shift_ss 1, func_ff 1
   other pairs                                  56      31   24     1  held on a port's net 16; estimate shift_ff 5; held near the slew limit 3
   free register -> lane gate or west copy      48      25   23     0  held on a net into an SRAM 12; estimate func_ff 10; put back 1
   management registers among themselves        12      11    1     0  estimate func_ff 1
   total                                      1503     740  743    20

Most kept cells stand on the shift mode's hold check of the scan flops' D
pins (receive FIFO word into the lane word) and on the receive inputs, the
two causes that ``runs/power_padding.rst`` found sign-off to need.

6. Sign-off
-----------

``make signoff`` in a fresh clone of commit c855fd9 rebuilt the power ECO
layout (DEF 4f76baa8, equal to run 15) and judged it with
``signoff/frer_power.toml`` (``runs/signoff_release13.rst``):

.. code-block:: text

   SIGNOFF FAIL frer_power (not signed off): 29 passed; failed: goals; not applicable: lock, levels, faults, record
           fail cell_area_um2: 8.46e+05 (at most 8.4557e+05)

Every check but the goals passed, slack, electrical, frozen, equivalence,
routing, LVS and DRC among them. Two of the three goals were met (power
161.02 mW against at most 161.26 mW, and 743 hold cells against at most
757), and the cell area missed its goal by 426 um2. The census's estimate
had assumed the gates it found downsizable on their own; the stage kept the
cells on 1,463 crowded nets and 33 port nets, took back 243 changes after
routing for the final slew margin, and the router's antenna repair added
221 buffers and 17 diodes and loads. The goal stands, and the miss is the
pending row ``frer_power:goals:cell_area_um2``.

Worst hold at ff_n40C_1v95 fell from +0.126 to +0.056 ns (shift) and from
+0.129 to +0.072 ns (func); the stage had read +0.090 and +0.099 ns, so
sign-off read 0.027 to 0.034 ns below the stage there, within the margin of
0.07 ns.

7. Before and after
-------------------

The table compares the power ECO layout with release 1.2, both from the
release run of c855fd9 (power by group from ``make power-groups`` and, for
release 1.2, ``make power-census`` on the release run of 3ce169d, which
judged the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Power ECO
   * - Power at the workload
     - 161.54 mW
     - 161.02 mW
   * - SRAMs (estimate), clock trees, registers, clock gates
     - 77.69, 29.90, 44.66, 0.10 mW
     - 77.69, 29.92, 44.64, 0.10 mW
   * - Hold cells named ``hold*``, other delay cells
     - 0.311 mW (1,409), 0.033 mW (94)
     - 0.192 mW (672), 0.031 mW (91)
   * - Buffers and inverters, other gates
     - 6.811, 2.032 mW
     - 6.456, 1.996 mW
   * - Hold cells (``scripts/hold_cells.py``)
     - 1,483
     - 743
   * - Cell area, utilization
     - 869,491 um2, 49.61 %
     - 846,000 um2, 49.29 %
   * - Cells removed, resized, added
     - 
     - 740, 8,396, 228
   * - Nets rerouted (sign-off)
     - 
     - 18,343
   * - Setup, func ss / shift ss
     - +0.410 / +12.395 ns
     - +0.442 / +11.880 ns
   * - Hold, func ff / shift ff
     - +0.129 / +0.126 ns
     - +0.072 / +0.056 ns
   * - Core tree at ss_100C_1v60
     - 3.497 ns, 0.460 ns
     - 3.478 ns, 0.447 ns (ff_n40C_1v95: 1.342, 0.195 ns)
   * - Receive trees at ss_100C_1v60
     - 1.600 to 2.035 ns, at most 0.112 ns
     - 1.601 to 2.036 ns, at most 0.114 ns
   * - IR drop
     - 0.022 %
     - 0.021 %

8. Not checked
--------------

The trial runs 1 to 14 were not signed off. The stage's estimate of a hold
cell's bypassed slack ignores the change of its driver's load; the trials
and the final timing cover it. The tt_025C_1v80 corner is not among the
stage's scenes; sign-off read hold there at +0.063 ns (shift). The
re-implementation settings of ``runs/power_padding.rst`` were not built.
