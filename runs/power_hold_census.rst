.. ============================================================================
.. power_hold_census.rst - Hold cells of release 1.2 and their slack
.. ============================================================================

Hold cell census of release 1.2
===============================

The release 1.2 layout (commit 3ce169d, functional ECO DEF 06d758f4) is
routed and signed off with 1,409 instances named ``hold*``, the names that
the router's hold repair gives its cells. A post-route ECO will take out the
hold cells that no sign-off check needs, and this census is its input. For
each hold cell and each of the four sign-off views (func and shift at
ss_100C_1v60 and ff_n40C_1v95) it gives the worst min path through the
cell's output, the cell's own delay on that path and the slack that would be
left with the cell bypassed. It reads the release's DEF and sign-off's own
parasitics of the same build, and changes nothing in the layout.

The figures below come from ``scripts/hold_census.tcl`` (one session per
view) and ``scripts/hold_census.py`` (the join), run on the working tree
after commit ab1667f. Commands and the build folder are in section 8.

1. Cells of the layout
----------------------

The set is counted from the DEF's components. It is the union of the
instances named ``hold*`` and every delay cell (``dlygate*``,
``clkdlybuf*``, ``dlymetal*``), 1,506 cells. Plain buffers enter the set
by their name only, because a buffer of the hold repair cannot be told from
the flow's other buffers by its master. The count of 1,409 equals sign-off's
hold cell figure of the release. The table gives the cells by master.

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Named ``hold*``
   * - ``dlygate4sd3_1``
     - 682
     - 616
   * - ``dlygate4sd2_1``
     - 30
     - 27
   * - ``dlygate4sd1_1``
     - 111
     - 107
   * - ``clkdlybuf4s50_1``
     - 120
     - 113
   * - ``clkdlybuf4s50_2``
     - 3
     - 0
   * - ``clkdlybuf4s25_2``
     - 15
     - 1
   * - ``clkdlybuf4s25_1``
     - 4
     - 4
   * - ``clkbuf_1``, ``clkbuf_2``, ``clkbuf_4``
     - 369, 52, 40
     - all
   * - ``buf_1``, ``buf_2``, ``buf_4``
     - 24, 47, 9
     - all
   * - Total
     - 1,506
     - 1,409

The name gives 1,409 cells and the master 965, with 868 in both. The 97
delay cells with other names are 69 ``rebuffer*``, 19 ``input*``, one
``output*``, 5 ``load_slew*`` and the three ``mgmt_clk_delay_*`` cells. The
first four kinds are named by the flow's setup repair, port buffering and
slew repair, and the census cannot tell which step chose the delay master.
The three ``mgmt_clk_delay_*`` cells (``clkdlybuf4s50_2``) delay the
management clock's direct branch. They sit on clock nets, are not hold
cells and are left out of the timing and of the census table, which
therefore has 1,503 rows.

2. Method
---------

Each view is read in its own session, as sign-off reads it: the DEF with
the kit's LEFs, the corner's cell library and the flow's copies of the
SRAM timing views, the mode's SDC from the repository root (propagated
clocks, 5 % derate on cells and wires, 0.9 and 1.1 on the two SRAM cells)
and sign-off's SPEF of the corner. The session stops if a loaded driver has
no parasitics. The 567 drivers without them are unused outputs whose nets
have no loads (adder carries, SRAM data bits, antenna loads).

For each cell the worst min path through its output pin is searched
(``find_timing_paths -through``, one path per path group, the lowest slack
kept), and that path's report gives the startpoint, the endpoint, the other
cells of the set on it in order, and the cell's own delay (arrival at the
output less arrival at the input on that path). The bypass estimate is the
path's slack less that delay. It ignores the load change, because the
driver would see the cell's loads instead of its input pin. A view where no
constrained min path passes the cell is marked "none" and counts as met.

Note that the pins' own ``slack_min`` property was not used, because it
read higher than the path search at some hold cell outputs in every view.
The table gives how many and by how much. The search lists a real path
with the lower slack, so ``slack_min`` is optimistic there.

.. list-table::
   :header-rows: 1

   * - View
     - Pins where ``slack_min`` is above the path by more than 1 ps
     - Difference (ns)
   * - func, ss_100C_1v60
     - 81
     - 0.030 to 0.165
   * - func, ff_n40C_1v95
     - 81
     - 0.012 to 0.061
   * - shift, ss_100C_1v60
     - 49
     - 0.012 to 0.449
   * - shift, ff_n40C_1v95
     - 38
     - 0.003 to 0.169

The estimate "alone" takes one cell out at a time. The estimate
"together" builds one set of cells that can go at once. The cells are taken
in order of falling bypass estimate, and a cell is kept if every worst path
it lies on, in every view, keeps the margin after the delays of all cells
kept so far on that path are taken off. The delay of a cell on another
cell's path is taken from its own worst path.

3. Worst slack against sign-off
-------------------------------

The worst min slack of each view agrees with sign-off's ``hold.rpt`` to the
report's 0.1 ps, for the hold and the removal checks alike. The join fails
on a difference above 5 ps.

.. list-table::
   :header-rows: 1

   * - View
     - Hold, census / sign-off (ns)
     - Removal, census / sign-off (ns)
   * - func, ss_100C_1v60
     - +0.4638 / +0.4638
     - +0.4289 / +0.4289
   * - func, ff_n40C_1v95
     - +0.1287 / +0.1287
     - +0.1434 / +0.1434
   * - shift, ss_100C_1v60
     - +0.4638 / +0.4638
     - not timed
   * - shift, ff_n40C_1v95
     - +0.1263 / +0.1263
     - not timed

4. Paths through the cells
--------------------------

The table counts, for each view, the cells that have a constrained min path
through their output. Every cell has one in at least one view.

.. list-table::
   :header-rows: 1

   * - View
     - With a path
     - Hold, output hold, removal
     - No constrained path
     - No arrival
   * - func, both corners
     - 1,444
     - 1,398, 38, 8
     - 59
     - 0
   * - shift, both corners
     - 1,149
     - 1,141, 8, 0
     - 32
     - 322

The 59 cells without a functional path lie on clock domain crossings that
the functional constraints bound with a maximum delay and exclude from
hold. They carry the receive FIFOs' write pointers into their
synchronizers, the management write data held for the core's registers,
and the register request and acknowledge into theirs. In shift mode both
ends run on ``scan_clk``, and all 59 have a hold path there. Of the 322
cells without an arrival in shift mode, 316 lie behind the functional input
ports, which have no input delay in that mode, and 6 on reset paths from
reset synchronizers that the shift mode holds inactive.

5. Groups by clock branch
-------------------------

The cells are grouped by the clock branches of the launch and capture
registers of their worst functional path, as in section 1 of the record
"Core clock tree with set leaves and faster gate feeds", with the row "free
register -> lane gate or west copy" of its section 4. There each endpoint
was grouped by its own worst path. Here each cell is grouped by the worst
path through it. "Removable" counts the cells whose bypass estimate is
0.05 ns or more in all four views. Skew is the capture register's clock
arrival less the launch register's (earliest, rising). At ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Cells
     - Endpoints
     - Removable
     - Skew (ns), range and mean
   * - no hold path in the functional mode (shift paths)
     - 59
     - 38
     - 54
     - 
   * - within one lane gate or west copy
     - 691
     - 277
     - 603
     - -0.005 to +0.016, +0.001
   * - lane gate or west copy -> free register
     - 173
     - 170
     - 162
     - -0.233 to +0.235, +0.077
   * - free register -> lane gate or west copy
     - 48
     - 47
     - 48
     - +0.030 to +0.233, +0.138
   * - free -> free register
     - 59
     - 55
     - 58
     - -0.033 to +0.147, +0.035
   * - input ports -> registers
     - 407
     - 137
     - 234
     - 
   * - management registers among themselves
     - 10
     - 10
     - 10
     - -0.002 to +0.000, 0.000
   * - other pairs
     - 56
     - 51
     - 55
     - -0.209 to +0.326, +0.030

At ff_n40C_1v95 the worst paths of a few cells move between groups:

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Cells
     - Endpoints
     - Removable
     - Skew (ns), range and mean
   * - no hold path in the functional mode (shift paths)
     - 59
     - 38
     - 54
     - 
   * - within one lane gate or west copy
     - 691
     - 277
     - 603
     - -0.001 to +0.009, 0.000
   * - lane gate or west copy -> free register
     - 174
     - 171
     - 163
     - -0.062 to +0.121, +0.059
   * - free register -> lane gate or west copy
     - 48
     - 47
     - 48
     - -0.006 to +0.062, +0.024
   * - free -> free register
     - 58
     - 54
     - 57
     - -0.005 to +0.071, +0.017
   * - input ports -> registers
     - 405
     - 137
     - 232
     - 
   * - management registers among themselves
     - 12
     - 12
     - 12
     - -0.001 to +0.002, 0.000
   * - other pairs
     - 56
     - 51
     - 55
     - -0.080 to +0.106, +0.007

Of the input port cells at ss, 281 feed receive registers, 117 management
registers and 9 core registers. The other pairs are mostly the management
registers' paths to the output ports (38 cells) and paths between two lane
gates or a lane gate and its west copy (18 cells). The cells within one
gated branch see no skew to speak of, so the tree does not ask for them.
Their worst functional path is often a register to itself with more than
1 ns of slack at ff_n40C_1v95.

6. Removable cells
------------------

The table gives the cells whose bypass estimate reaches each margin in all
four views, one at a time and together, with their area (LEF sizes) and
their power in sign-off's workload run (tt_025C_1v80, ``instances.tsv``).
All 1,503 cells take 11,791.7 um2 and 0.3445 mW, and the 1,409 named
``hold*`` take 10,859.6 um2 and 0.3115 mW.

.. list-table::
   :header-rows: 1

   * - Margin (ns)
     - Alone, cells (``hold*``)
     - Alone, um2 / mW
     - Together, cells
     - Together, um2 / mW
   * - 0.00
     - 1,272 (1,229)
     - 9,479.4 / 0.2289
     - 945
     - 6,216.2 / 0.1405
   * - 0.05
     - 1,224 (1,189)
     - 9,014.0 / 0.2219
     - 864
     - 5,449.2 / 0.1230
   * - 0.10
     - 1,075 (1,055)
     - 7,671.4 / 0.2065
     - 726
     - 4,268.0 / 0.1021

Of the 279 cells under 0.05 ns, 134 are limited by func at ff_n40C_1v95,
141 by shift at ff_n40C_1v95, 3 by shift at ss_100C_1v60 and one by func at
ss_100C_1v60. The power at stake is small against the block's 161.54 mW.

7. Cells in series
------------------

Many cells drive the next cell of the set directly. The table gives these
series chains by length, counted on the netlist.

.. list-table::
   :header-rows: 1

   * - Cells in the chain
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Chains
     - 497
     - 83
     - 171
     - 40
     - 17
     - 9
     - 4

So 1,006 cells sit in 324 chains of two to seven cells. On the worst paths
the count is higher, because cells of one path need not touch. In func at
ss_100C_1v60, 1,021 of the 1,444 cells with a path share it with at least
one other cell of the set, and 32 lie on paths with seven. This is why the
"together" set is smaller than the "alone" one.

8. What was run
---------------

Base: release 1.2 of commit 3ce169d from the reference build of the release
run (``functional_eco/layout/frer.def``, DEF 06d758f4 by MD5, and sign-off's
``frer_eco`` parasitics, timing reports, power table and the layout's
``scan_chains.txt``), written ``<build>`` below (``/var/cache/frer-rel2``).
Build folder: ``/var/cache/frer-census-hold`` (view
tables and logs in ``views/``, the census table ``hold_census.tsv`` and the
join's output ``hold_census.txt``). Each view session ran from the
repository root, four one-thread sessions side by side, in 297 to 338 s and
1.6 GB each. The join took 3 s.

.. code-block:: text

   HOLD_DEF=<build>/functional_eco/layout/frer.def HOLD_MODE=<func|shift>
   HOLD_CORNER=<ss_100C_1v60|ff_n40C_1v95>
   HOLD_SPEF=<build>/signoff/frer_eco/parasitics/<corner>.spef
   HOLD_SRAM_LIBS=<build>/flow/lib HOLD_OUT=/var/cache/frer-census-hold/views/<mode>_<corner>.tsv
     openroad -no_init -no_splash -threads 1 -exit scripts/hold_census.tcl

   python3 scripts/hold_census.py --views /var/cache/frer-census-hold/views
     --def <build>/functional_eco/layout/frer.def
     --power <build>/signoff/frer_eco/power/instances.tsv
     --signoff-timing <build>/signoff/frer_eco/timing
     --chains <build>/functional_eco/layout/scan_chains.txt
     --out /var/cache/frer-census-hold/hold_census.tsv

The census table has one row per cell with its set, master, location, area,
power, group at each corner, feeder, series chain length, scan link, lowest
bypass estimate and the margins of the "together" sets, then for each view
the slack, delay, bypass estimate, startpoint, endpoint and the other cells
of the set on the path. The columns are listed in the header of
``scripts/hold_census.py``.

Both scripts were seen to fail on bad input, each with exit status 1:

.. code-block:: text

   hold_census: FAIL, .../functional_eco/layout/missing.def not found
   hold_census: FAIL, .../fail/garbage.spef unreadable: STA-1670
   hold_census: FAIL, .../fail/truncated.spef unreadable: STA-1670
   hold_census: FAIL, .../fail/partial.spef leaves 81177 loaded drivers without parasitics, ...
   hold_census: FAIL, 1 cells without timing data in every view: hold44354
   hold_census: FAIL, worst slack differs from sign-off's by more than 0.005 ns
   hold_census: FAIL, .../fail/none.tsv not found

The partial SPEF held the first 1,000 nets of the ss_100C_1v60 file. The
last two lines of the join come from copies of the view tables with one
cell marked without arrival in every view, and with the worst slack of
shift at ff_n40C_1v95 lowered by 10 ps.

9. Not done and weaknesses
--------------------------

* The bypass estimate ignores the load change and the wire of the removed
  cell, and the "together" estimate takes another cell's delay from that
  cell's own worst path. No cell was taken out and timed again. The ECO
  must be judged by sign-off on its own layout.
* Only the worst path through each cell is kept. A second path through the
  cell that also carries other removed cells is not checked by the
  "together" estimate.
* Setup, slew and capacitance after a removal were not estimated. Removing
  a cell shortens its paths, so setup can only gain, but the driver's load
  and slew change.
* The tt_025C_1v80 views that sign-off also reads were not timed.
* The 94 delay cells that are not named ``hold*`` are in the table and
  marked ``master`` in the set column. Some of them are port buffers and
  setup repair's buffers, which the ECO may want to keep whatever their
  slack.
* The paths through the SRAMs rest on their typical timing views, as in
  sign-off.
