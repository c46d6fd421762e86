.. ============================================================================
.. power_census.rst - Power and cell-size census of the release 1.2 layout
.. ============================================================================

Power and cell-size census of the release 1.2 layout
====================================================

The release 1.2 layout is the functional ECO layout of commit 3ce169d (DEF
md5 06d758f4, ``/var/cache/frer-rel2/functional_eco/layout/frer.def``). Its
sign-off run, from a fresh clone of that commit, reported 161.537 mW at the
workload (tt_025C_1v80) and a worst setup slack of +0.410 ns. A post-route
ECO is planned that removes hold cells that are not needed and downsizes
gates and buffers. This census gives where the power goes and which gates
can take a smaller size. It reads sign-off's outputs of that run
(``/var/cache/frer-rel2/signoff/frer_eco``): the power of each instance, the
extracted parasitics and the SDC that sign-off applied. The scripts were run
from the working tree after commit ab1667f, before they were committed, and
every output is in the build folder ``/var/cache/frer-census-power``.

1. Power by group
-----------------

Every instance of the DEF is put in one group, and the power of each group
is summed from sign-off's ``power/instances.tsv``, which holds the internal,
switching and leakage power of each instance. The run took 32 s:

.. code-block:: text

   python3 scripts/power_census.py \
     --def /var/cache/frer-rel2/functional_eco/layout/frer.def \
     --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
           $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
           $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
               $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
               $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
     --sdc /var/cache/frer-rel2/signoff/frer_eco/timing/func/tt_025C_1v80/effective.sdc \
           /var/cache/frer-rel2/signoff/frer_eco/timing/shift/tt_025C_1v80/effective.sdc \
     --power /var/cache/frer-rel2/signoff/frer_eco/power/instances.tsv \
     --report /var/cache/frer-rel2/signoff/frer_eco/report.json \
     --limits signoff/frer.limits.toml \
     --output /var/cache/frer-census-power/power

A clock net is one that is reached forward from a clock port (``core_clk``,
``rx0_clk`` to ``rx3_clk``, ``mgmt_clk``) through gates and the clock pins
of clock gates, and that leads backward to a clock pin of a register, latch,
clock gate or SRAM. A cell that drives a clock net belongs to the clock
trees. The forward walk alone would take in logic that uses a clock as data,
and the backward walk alone the select logic of the clock muxes. The walk
found 1040 clock nets and 1027 cells. Besides 862 ``clkbuf_16`` and 89
``clkinv_16`` they include the 15 ``nand2`` cells of the five clock muxes,
the three ``clkdlybuf4s50_2`` delay cells of the management tree and three
``wire*`` buffers that repair placed on clock nets. Registers are the cells
whose Liberty view holds a flip-flop or latch (14,109 flip-flops and the 20
lockup latches). No cell named ``hold*`` drives a clock net.

The instances add up to 124.537 mW. Sign-off's total adds the macro power
that ``signoff/frer.limits.toml`` states (4.0 mW for each of the eight 2 KB
SRAMs, 2.5 mW for each of the two 1 KB SRAMs), 37.000 mW on top of their
Liberty power, which is carried here as a column of its own. The table gives
the groups.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Stated (mW)
     - Total (mW)
     - Share
   * - SRAMs
     - 10
     - 2,657,732.9
     - 40.514
     - 0.015
     - 0.1608
     - 37.000
     - 77.690
     - 48.1 %
   * - Clock trees
     - 1,027
     - 25,439.4
     - 12.115
     - 17.788
     - 0.0000
     - 
     - 29.903
     - 18.5 %
   * - Registers and lockup latches
     - 14,129
     - 387,096.3
     - 43.943
     - 0.715
     - 0.0001
     - 
     - 44.658
     - 27.6 %
   * - Clock gates
     - 7
     - 157.7
     - 0.045
     - 0.055
     - 0.0000
     - 
     - 0.099
     - 0.1 %
   * - Hold cells (named ``hold*``)
     - 1,409
     - 10,859.2
     - 0.247
     - 0.064
     - 0.0000
     - 
     - 0.311
     - 0.2 %
   * - Other delay cells off clock nets
     - 94
     - 932.1
     - 0.022
     - 0.011
     - 0.0000
     - 
     - 0.033
     - 0.0 %
   * - Buffers and inverters
     - 27,978
     - 170,265.8
     - 1.477
     - 5.334
     - 0.0001
     - 
     - 6.811
     - 4.2 %
   * - Other gates
     - 37,094
     - 274,205.5
     - 1.121
     - 0.910
     - 0.0001
     - 
     - 2.032
     - 1.3 %
   * - Fill, tap, decap, diode
     - 543,032
     - 3,684,110.9
     - 0.000
     - 0.000
     - 0.0000
     - 
     - 0.000
     - 0.0 %
   * - Total
     - 624,780
     - 7,210,799.6
     - 99.484
     - 24.892
     - 0.1612
     - 37.000
     - 161.537
     - 100 %

The script stops with exit status 1 unless the groups and the instances both
add up to sign-off's figures within 1 uW, and unless every instance of the
DEF is in ``instances.tsv`` with the same master and the reverse. The run
printed:

.. code-block:: text

   total      groups   161.5374 mW  instances   161.5374 mW  report   161.5374 mW  ok
   internal   groups    99.4837 mW  instances    99.4837 mW  report    99.4837 mW  ok
   switching  groups    24.8924 mW  instances    24.8924 mW  report    24.8924 mW  ok
   leakage    groups     0.1612 mW  instances     0.1612 mW  report     0.1612 mW  ok

Sign-off's own split agrees with the groups, which checks the clock nets
from another side. Its clock power of 30.001 mW compares with 30.002 mW of
clock trees and clock gates, its sequential power of 44.658 mW with the
registers, and its combinational power of 9.188 mW with the hold, delay,
buffer and gate groups.

The table gives the power by RTL unit, with the four ports together.
Registers and clock gates take the unit of their hierarchical name (the
first level, or the first two below ``g_port[N]``). A gate takes the unit
that most of the registers first reached by its output cone belong to. The
cones are walked backward, level by level, from the data pins of every
register, clock gate and SRAM. 65,896 gates were placed this way, at depths
of 1 to 35, and the 291 ties went to the unit first by name. Gates that
reach no register were walked from the output ports (504 gates) and from the
inputs of the clock trees (8 select gates of the clock muxes).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Register power (mW)
     - Gates
     - Gate area (um2)
     - Gate power (mW)
     - SRAM power (mW)
     - Total (mW)
   * - ``g_port[*].u_buffer_manager``
     - 7,028
     - 22.230
     - 32,951
     - 224,686.7
     - 1.984
     - 66.677
     - 90.891
   * - Clock trees
     - 
     - 
     - 1,027
     - 25,439.4
     - 29.903
     - 
     - 29.903
   * - ``u_recovery_engine``
     - 429
     - 1.540
     - 3,244
     - 22,172.5
     - 0.181
     - 11.013
     - 12.734
   * - ``g_port[*].u_rx_frontend``
     - 1,544
     - 4.781
     - 6,404
     - 40,535.1
     - 2.672
     - 
     - 7.453
   * - ``g_port[*].u_ingress_lane``
     - 1,627
     - 5.344
     - 7,520
     - 58,162.0
     - 1.933
     - 
     - 7.277
   * - ``u_output_arbiter``
     - 1,295
     - 4.354
     - 7,132
     - 47,604.4
     - 1.694
     - 
     - 6.048
   * - ``g_port[*].u_rx_fifo``
     - 1,272
     - 3.372
     - 2,179
     - 16,557.1
     - 0.390
     - 
     - 3.762
   * - ``u_reg_port``
     - 797
     - 2.692
     - 5,554
     - 34,342.9
     - 0.016
     - 
     - 2.709
   * - ``u_lookup_port``
     - 100
     - 0.338
     - 829
     - 6,532.5
     - 0.101
     - 
     - 0.439
   * - Output ports
     - 
     - 
     - 504
     - 4,135.2
     - 0.213
     - 
     - 0.213
   * - Reset synchronizers, lockup latches, the rest
     - 44
     - 0.107
     - 258
     - 1,534.0
     - 0.004
     - 
     - 0.111
   * - Total
     - 14,136
     - 44.757
     - 67,602
     - 481,701.9
     - 39.090
     - 77.690
     - 161.537

The register columns include the seven clock gates. Of the gates, 167 drive
no pin that leads anywhere: 134 ``antload*`` cells whose outputs are
unconnected, 27 tie cells whose output reaches only an antenna diode, and
six ``rebuffer*`` cells with a dangling output. They hold 627 um2 and
0.004 mW and can go in the ECO.

2. Setup slack and cell sizes
-----------------------------

One timing session per mode reads the DEF with the LEFs, the ss_100C_1v60
Liberty, the SRAMs' typical views, sign-off's ss_100C_1v60 SPEF and the
mode's SDC with propagated clocks. The SDC sets the 5 % OCV derate of cells
and wires (0.95 early, 1.05 late) and 10 % on the SRAM cells (0.9 and 1.1),
in ``constraints/common/environment.sdc``. The SPEF is read before
the SDC, because the port budgets count from the routed tree's mean clock
arrival when the SDC is read. Each session writes the worst setup slack of
each output pin of every gate, its slew and the worst slew at its loads, its
load capacitance and fanout, and the slew, net capacitance and driver of
each input:

.. code-block:: text

   CENSUS_DEF=/var/cache/frer-rel2/functional_eco/layout/frer.def \
   CENSUS_SPEF=/var/cache/frer-rel2/signoff/frer_eco/parasitics/ss_100C_1v60.spef \
   CENSUS_MODE=func CENSUS_OUTPUT=/var/cache/frer-census-power/setup/func_cells.tsv \
   openroad -no_init -no_splash -threads 4 -exit scripts/setup_census.tcl

and the same with ``CENSUS_MODE=shift`` and ``shift_cells.tsv``. The
sessions took 298 s and 276 s. Their worst setup slack matches sign-off's
figure of the mode and corner in ``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode at ss_100C_1v60
     - This session (ns)
     - Sign-off (ns)
   * - func
     - +0.4103
     - +0.410335
   * - shift
     - +11.3423
     - +11.342303

The smaller sizes are estimated by ``scripts/setup_census.py`` in 37 s. It
stops with exit status 1 if a session's worst slack differs from sign-off's
by more than 5 ps, or if a gate of the power census is missing from a
session:

.. code-block:: text

   python3 scripts/setup_census.py \
     --cells func=/var/cache/frer-census-power/setup/func_cells.tsv \
             shift=/var/cache/frer-census-power/setup/shift_cells.tsv \
     --signoff /var/cache/frer-rel2/signoff/frer_eco/report.json \
     --sdc func=/var/cache/frer-rel2/signoff/frer_eco/timing/func/ss_100C_1v60/effective.sdc \
           shift=/var/cache/frer-rel2/signoff/frer_eco/timing/shift/ss_100C_1v60/effective.sdc \
     --groups /var/cache/frer-census-power/power/groups.tsv \
     --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
     --output /var/cache/frer-census-power/setup

It judges the 66,575 gates of section 1 that are neither clock tree cells,
registers nor clock gates: hold and delay cells, buffers and inverters and
the other gates. The candidate of each is the smallest cell of the same
stem with the same pins and functions (``buf_8`` to ``buf_1``,
``a221oi_2`` to ``a221oi_1``, ``o21ai_2`` to ``o21ai_0``). A cell whose
smaller sizes have no less area (``inv_2`` beside ``inv_1``) counts as
already smallest. The limits are those that the sessions apply. The SDC
holds the whole design to 0.5 ns of transition, below the Liberty's 1.5 ns,
and the capacitance limit is each output pin's own in the Liberty, since
neither the SDC nor the sign-off limits set one. A cell is downsizable when
its setup slack is at least 0.2 ns in the mode and the candidate stays 15 %
inside both limits. The candidate's output slew is read from the
ss_100C_1v60 transition tables, bilinear in the session's input slew and the
net's capacitance from the SPEF, for each arc and the worse of rise and
fall. The change from the present cell's table slew is added to the
session's worst slew at the loads, so the wire's share stays. The present
cell's table slew lies 4.5 ps above the session's slew at the median (2.0 to
15.2 ps for 90 % of the pins), since the tables take the whole net
capacitance and the session an effective one.

The slack margin decides nothing here, because no gate has less than
+0.410 ns in func or +11.342 ns in shift. The slews and loads are the same
in both modes, so both give the same verdicts. The table gives them.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Cells
     - Area (um2)
     - Power (mW)
   * - Already smallest
     - 47,530
     - 285,756.6
     - 3.295
   * - Downsizable to the smallest size
     - 5,284
     - 53,117.2
     - 0.727
   * - Not downsizable
     - 13,761
     - 117,388.8
     - 5.166
   * - Total
     - 66,575
     - 456,262.6
     - 9.188

Of the cells that are not downsizable, 11,957 fail on slew, 1,656 on slew
and capacitance, and 148 are hold or delay cells with a smaller size, which
are left to the census of the hold cells. The families with the largest
saving are listed below. The full table is in
``/var/cache/frer-census-power/setup/setup_census.txt``, and each cell's
figures are in ``setup_func.tsv`` and ``setup_shift.tsv`` beside it.

.. list-table::
   :header-rows: 1

   * - Family
     - Cells
     - Already smallest
     - Downsizable
     - Not
     - Area saved (um2)
   * - ``a221oi``
     - 1,426
     - 5
     - 1,407
     - 14
     - 8,802.2
   * - ``buf``
     - 12,885
     - 4,193
     - 1,761
     - 6,931
     - 4,139.0
   * - ``a22oi``
     - 1,964
     - 1,824
     - 139
     - 1
     - 704.4
   * - ``nand2``
     - 5,254
     - 4,927
     - 221
     - 106
     - 588.1
   * - ``nor2``
     - 1,267
     - 1,029
     - 195
     - 43
     - 503.0
   * - ``bufbuf``
     - 117
     - 76
     - 36
     - 5
     - 495.5
   * - ``inv``
     - 14,252
     - 9,072
     - 95
     - 5,085
     - 285.3

The saving of a resize is estimated plainly. The cell's area goes down to
the candidate's. Its internal and leakage power from ``instances.tsv`` are
scaled by the ratio of the two areas. The switching power of each driving
net is scaled down by the share of the net's capacitance that the smaller
input pin gives back. Where a cell fails at the smallest size, the smallest
size between that passes was also found.

.. list-table::
   :header-rows: 1

   * - Resize, estimate
     - Cells
     - Area saved (um2)
     - Internal and leakage saved (mW)
     - Switching saved (mW)
   * - To the smallest size
     - 5,284
     - 19,648.8
     - 0.1189
     - 0.0542
   * - To a size between, the smallest failing
     - 9,508
     - 33,828.7
     - 0.3252
     - 0.2618

2.1 Trial of the resizes
~~~~~~~~~~~~~~~~~~~~~~~~

The estimate looks at one cell at a time. The resizes were therefore made in
a timing session of each mode, with the same parasitics, first to the
smallest sizes and then to the sizes between:

.. code-block:: text

   CENSUS_DEF=/var/cache/frer-rel2/functional_eco/layout/frer.def \
   CENSUS_SPEF=/var/cache/frer-rel2/signoff/frer_eco/parasitics/ss_100C_1v60.spef \
   CENSUS_MODE=func CENSUS_RESIZE=/var/cache/frer-census-power/setup/resize.tsv \
   CENSUS_KEPT=/var/cache/frer-census-power/setup/func_kept.tsv \
   openroad -no_init -no_splash -threads 4 -exit scripts/setup_census.tcl

With all 5,284 cells at the smallest size, the worst setup slack in func
fell from +0.410 ns to -0.680 ns, because several resized cells lie on one
path, and 23 of them drove a slew above 0.425 ns (at most 0.467 ns, none
above 0.5 ns) through slower input slews. After each step, a resized cell
whose output fell under 0.2 ns of slack or whose output or loads passed
0.425 ns went back to its master, round by round, until none did:

.. code-block:: text

   setup_census: smallest, after 1 rounds, 5095 cells resized: worst setup slack 0.3604 ns, 176 slew and 0 capacitance violations in the design, ...
   setup_census: between, all resized, 14603 cells resized: worst setup slack -0.4646 ns, ...
   setup_census: between, after 2 rounds, 14404 cells resized: worst setup slack 0.2420 ns, 176 slew and 0 capacitance violations in the design, ...

The 176 slew violations are those of the start layout, at SRAM address pins
whose views ask for 0.04 ns and that sign-off holds to 0.5 ns. In shift, the
back-out kept 14,677 cells, with a worst setup slack of +11.214 ns. The
sessions took 233 s and 174 s. The estimate was then run again with this
option added, to sum the resizes kept in both modes (30 s):

.. code-block:: text

   --kept func=/var/cache/frer-census-power/setup/func_kept.tsv \
          shift=/var/cache/frer-census-power/setup/shift_kept.tsv

.. list-table::
   :header-rows: 1

   * - Resize, kept in both modes
     - Cells
     - Area saved (um2)
     - Internal and leakage saved (mW)
     - Switching saved (mW)
   * - To the smallest size
     - 5,054
     - 18,949.4
     - 0.1176
     - 0.0520
   * - To a size between
     - 9,350
     - 32,934.1
     - 0.3141
     - 0.2504
   * - Total
     - 14,404
     - 51,883.5
     - 0.4317
     - 0.3025

3. What the ECO can take back
-----------------------------

Of the 161.5 mW, 152.35 mW (94.3 %) lie in parts that this ECO cannot
change. The SRAMs take 77.7 mW, of which 37.0 mW is the stated macro power.
The registers take 44.7 mW, almost all of it internal power, which at this
activity is mostly that of their clock pins; ``instances.tsv`` gives one
figure per cell, so the clock pins' share is not split out. The clock trees
and clock gates take 30.0 mW, and their cells, wires and the registers'
clock pins stay as they are.

The ECO's whole field is the 9.19 mW (5.7 %) of the gates, buffers and hold
and delay cells. The hold cells take 0.31 mW and the other delay cells
0.03 mW, so removing every one of them would save at most 0.34 mW and
11,791 um2. The resizes kept by the trial save an estimated 0.73 mW and
51,884 um2. Together with the 167 cells that drive nothing, the ECO can take
back about 1.1 mW (0.7 % of the total) and about 64,300 um2 (7.4 % of the
868,956 um2 of cells other than fill and SRAMs). The area is the larger
gain, and it frees placement room rather than die area, since the outline
is fixed.

4. Failed and unchecked
-----------------------

Each script was seen to refuse a bad input, with exit status 1:

.. code-block:: text

   power_census: FAIL, 224781 instances of the layout are missing from /var/cache/frer-census-power/fail/instances_truncated.tsv, first ['FILLER_855_1377', 'FILLER_855_1379', 'FILLER_855_1381']
   power_census: FAIL, the groups do not add up to sign-off's power
   setup_census: FAIL, rebuffer22919 (sky130_fd_sc_hd__inv_2) is missing from the session's cells
   setup_census: FAIL, func session disagrees with sign-off by 30.0 ps
   setup_census: FAIL, /var/cache/frer-census-power/fail/missing.spef not readable

The inputs were ``instances.tsv`` cut to 400,000 lines, the same with one
SRAM's internal power raised by 1 mW, a func cell file cut to 50,000 lines,
the same file with its worst slack lowered by 30 ps, and a SPEF that does not
exist. They are in ``/var/cache/frer-census-power/fail``.

These were not checked:

* The trial keeps sign-off's parasitics. A smaller cell keeps its place and
  wires, but the ECO's legalization and routing may change them, and only
  sign-off on the ECO layout decides.
* Only ss_100C_1v60 was timed. The resizes add delay, which helps hold, but
  the hold and setup slack at the other corners and the slews at tt were not
  read after the trial.
* A resize that fails is backed out to its master, not to a size between,
  so the kept figures are a floor of what sizing can save.
* The power saving scales internal power by area and keeps the workload's
  activity, and the register and clock-pin split of the registers' power
  is not available. Both figures are estimates.
* The unit of a gate follows the cone rule above, and 291 ties were broken
  by name.
