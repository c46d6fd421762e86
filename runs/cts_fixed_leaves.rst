.. ============================================================================
.. cts_fixed_leaves.rst - Core clock tree with set leaves and faster gate feeds
.. ============================================================================

Core clock tree with set leaves and faster gate feeds
=====================================================

Release 1.0 (layout of commit 6b254fd) read the core tree at 3.922 ns
insertion and 0.435 ns skew at ss_100C_1v60 with sign-off's parasitics,
against the specification's 3.5 ns and 0.6 ns. The same scripts had reached
3.409 ns on the netlist of commit f9cfa6a (``cts_gates_high.rst``). This
sixth attempt changes the layout scripts only; the RTL, the synthesized
netlist, the outline, the pins and the testbench are those of release 1.0.
The levels and hold figures below come from ``scripts/clock_tree_levels.tcl``
(``make clock-levels``), on the tree-stage DEF with placement estimates or on
the routed DEF with the parasitics of sign-off's own extraction.

1. Cause on the release layout
------------------------------

The databases of both netlists were at hand: the release build of 6b254fd
and the build of f9cfa6a that gave 3.409 ns, each with its sign-off
parasitics. The levels below count repeaters from the clock mux output; the
gate feeds' tap cells and repeaters share the first four levels with the free
tree. "wire" is the half-perimeter of the driven net's pins.

Tree stage, placement estimates, ss_100C_1v60, commit f9cfa6a:

.. code-block:: text

   level cells types                                  fanout min/avg/max wire min/avg/max   cell dly min/max  out slew max
       1     3 clkbuf_16:2 inv_16:1                     1/  1.0/  1      788/ 1094/ 1481   0.233/0.659      0.501
       2     3 clkbuf_16:2 clkinv_16:1                  1/  3.7/  9      981/ 1201/ 1565   0.372/0.774      0.522
       3    10 clkbuf_16:7 clkinv_16:2 clkinv_4:1       1/  1.2/  2      105/  730/ 1431   0.341/0.690      0.479
       4     8 clkbuf_16:3 clkinv_16:2 inv_12:1 inv_16:2 1/ 1.9/  3       98/  614/  985   0.256/0.517      0.375
       5    13 clkbuf_16:1 clkbuf_8:2 clkinv_16:8 ...   1/  2.7/  4       12/  491/ 1103   0.251/0.459      0.362
       6    34 clkinv_16:29 clkinv_8:3 inv_12:1 inv_16:1 1/ 18.1/ 27     384/  604/ 1694   0.218/0.479      0.395
       7   617 buf_12:34 clkbuf_16:50 clkbuf_8:531 ...  1/ 15.5/ 29        5/  100/  692   0.144/0.464      0.174
   root net: driver nand2_8, fanout 3, wire 89 um, load 67 fF, slew 0.275 ns
   leaves: 621, 15.4 sinks each (max 29), half-perimeter 84 um mean (max 276), leaf delay 0.42 ns mean

Tree stage, placement estimates, ss_100C_1v60, commit 6b254fd (release 1.0):

.. code-block:: text

   level cells types                                  fanout min/avg/max wire min/avg/max   cell dly min/max  out slew max
       1     5 clkbuf_16:4 clkinv_16:1                  1/  1.0/  1      452/  798/ 1491   0.495/0.574      0.399
       2     5 clkbuf_16:4 clkinv_16:1                  1/  2.4/  8      541/  802/ 1368   0.414/0.541      0.454
       3    12 clkbuf_16:7 clkinv_16:1 clkinv_4:2 ...   1/  1.1/  2      121/  589/ 1211   0.339/0.575      0.387
       4     8 clkbuf_16:2 clkinv_16:2 clkinv_4:2 ...   1/  1.6/  3      122/  492/ 1184   0.257/0.439      0.383
       5    11 clkinv_16:10 clkinv_8:1                  2/  3.5/  5      416/  836/ 1460   0.360/0.477      0.414
       6    38 clkinv_16:33 clkinv_8:1 inv_12:2 inv_16:2 3/ 11.5/ 15     338/  527/ 1241   0.356/0.514      0.407
       7   437 buf_12:379 buf_16:19 clkbuf_16:6 ...     1/ 22.0/ 31        5/  139/  627   0.288/0.440      0.183
   root net: driver nand2_8, fanout 5, wire 380 um, load 139 fF, slew 0.433 ns
   leaves: 437, 22.0 sinks each (max 31), half-perimeter 114 um mean (max 285), leaf delay 0.36 ns mean

The latest core sink on each routed layout, with sign-off's parasitics at
ss_100C_1v60 (output arrival of each stage):

.. code-block:: text

   f9cfa6a, 3.409 ns                                  6b254fd (release 1.0), 3.922 ns
   mux nand2_8 (2357,1564)        0.661               mux nand2_8 (2382,1594)            0.506
   inv_16    (2317,1553) 788 um   0.846               buf_8 wire45901 (2384,1586) 381 um 0.887
   clkinv_16 (1527,1553) fo 9     1.198               clkinv_16 (2177,1425) 1491 um      1.275
   clkinv_16 (1387,1161)          1.565               clkinv_16 (1201, 911) fo 8         1.823
   inv_16    (1236,1235)          1.908               inv_16    (1261,1572)              2.184
   clkinv_16 ( 753,1281)          2.507               clkinv_4  (1335,2103) fo 1         2.595
   clkinv_16 ( 720,1276)          2.918               clkinv_16 (1538,2073)              3.039
   leaf clkbuf_8 (1216,1333)      3.407               inv_16    (1496,2092) fo 14        3.539
                                                      leaf buf_12 (1521,1958)            3.917

Which levels add the 0.5 ns:

* The root, 0.23 ns. On the release layout four gate-tap buffers hung on the
  mux output (the tap choice had picked the root for three gates and the
  lane of port 3), and the builder's first cell stood 260 um from the mux.
  The root net spread over 381 um with 139 fF and a 0.433 ns slew at the
  tree stage, and the route stage's repair put a buf_8 (``wire45901``) on it,
  0.38 ns. On f9cfa6a two taps hung there and the first cell stood at the
  mux (89 um, 67 fF).
* The first two levels, 0.27 ns more. The builder put its first branch point
  at (1201, 911) um, 1.5 mm from the mux and south-west of the main region's
  centre, against (1527, 1553) um on f9cfa6a. Its first cell drove 1491 um
  and the second 1368 um at 0.40 to 0.45 ns slew, and the latest registers,
  north of the centre, were reached by a detour back north.
* One fanout-1 clkinv_4 stage on the latest path (0.41 ns), which the
  builder added to balance that branch; f9cfa6a's latest path had none but
  had the same number of levels.
* The leaves are not the cause: the release's buf_12 leaves of 22 registers
  took 0.36 ns against 0.42 ns for f9cfa6a's clkbuf_8 leaves of 15.

Hold cells on the release layout, grouped by the clock branch of the launch
and capture register of each endpoint's worst hold path in the functional
mode (1,183 endpoints, 2,354 cells named ``hold*``; skew is the capture
register's clock arrival minus the launch register's; cells and endpoints as
grouped at ss_100C_1v60, where the worst paths differ slightly from ff):

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Cells
     - Endpoints
     - Skew at ss (ns), range and means by gate
     - Skew at ff (ns), range and means by gate
   * - no hold path in the functional mode (shift paths)
     - 634
     - 309
     - 
     - 
   * - within one lane gate or west copy
     - 760
     - 213
     - 0
     - 0
   * - lane gate or west copy -> free register
     - 413
     - 356
     - 0.011 to 0.384; 0.019 to 0.314
     - 0.021 to 0.184; 0.025 to 0.174
   * - free -> free register
     - 125
     - 114
     - -0.047 to 0.102
     - -0.005 to 0.050
   * - input ports -> receive, management and core registers
     - 339
     - 125
     - 
     - 
   * - management registers among themselves
     - 50
     - 43
     - 
     - 
   * - other pairs of branches
     - 33
     - 23
     - -0.172 to 0.204
     - -0.071 to 0.064

The gated-to-free pairs are the ones that the gate feeds cost: the free
capture register's clock comes later than the gated launch register's by up
to 0.384 ns at ss but only 0.184 ns at ff, so the pairs do not track across
corners. By gate the mean is 0.314 ns at ss and 0.151 ns at ff for the lane
of port 3, 0.275 and 0.174 ns for the
west copy of port 1, and 0.019 and 0.025 ns for the west copy of port 0.
Within one gated branch the skew is 0, so those cells do not come from the
tree. The seven hold cells at the
endpoint of the release's worst setup path (``g_port[2].u_ingress_lane.word[3]``
to ``word[52]``) count in the group within one gated branch: in the functional mode the worst hold
path into ``word[52]`` is the register to itself, with no skew and +1.731 ns
of slack at ff (section 4). On f9cfa6a the same grouping gave 789 endpoints, 359
cells on gated-to-free pairs and about 630 within gated branches.

2. Changes
----------

All in the pre-tree hook (``flow/scripts/clock_split.tcl``) and the
post-tree hook (``flow/scripts/gate_taps.tcl``); the derivation of the
numbers is in the plan, clocking section.

* The leaves are set: clkbuf_16, at most 20 registers within 175 um, slew aim
  0.18 ns, given to the builder by the pre-tree hook. The tree stage logs the
  placed sink density that the derivation assumed (about 230 um2 for each
  free register).
* Every level above the leaves gets double width and spacing; the builder's
  default gives it to half of them. The
  tree's shape is the same with either.
* The builder's settings live in the hook, not in the flow configuration.
* No gate tap on the root: the mux output drives the builder's first cell
  alone (one load, 43 um).
* Gate feeds of clkinv_16: the repeaters are clkinv_16, and the tap cell is a
  clkinv_16 when the repeaters are odd in number, else a clkbuf_16. At about
  200 fF a clkinv_16 stage takes 0.2 ns at ss and a clkbuf_16 0.37 ns.
* The gates aim 0.13 ns before the latest free register on placement
  estimates, where they aimed 0.05 ns before it: routed, the gated registers
  came 0.08 ns later against the free ones than the estimates had them.

3. Trials not kept
------------------

Each was judged at the tree stage on placement estimates
(``scripts/clock_tree_levels.tcl``, latest free and gated register); the
release's tree reads 3.77 to 3.98 ns there (free) and up to 3.80 ns (gated).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage (ns)
     - Why not kept
   * - Free registers of the west strip and the main region on nets of their
       own, roots at their centres fed by inverter chains; the builder
       without timing the data paths, with 0.15 ns of skew at most and
       buffers at most 650 um apart
     - main region 4.16 (builder's estimate), 12 levels
     - the distance limit and the skew bound gave 10 to 16 levels of small
       inverters; the tree stage also copied the chain inverters next to
       their loads until they were made dont-touch
   * - Same leaves, without the distance limit, the builder without timing
       the data paths, with and without the skew bound
     - 3.78 to 4.77
     - 10 to 13 levels, or 1.47 ns of skew when timed
   * - Free registers in tiles of at most 600 um, the builder's tree in each
       and a top net over the tile roots
     - 3.60 to 4.93
     - the builder balanced the top net with up to eight levels of clkinv_4
   * - Tiles with a top of inverter chains built by script and inverter pairs
       ahead of the earlier tiles (600 um tiles equal in area, then equal in
       count; 420 um tiles)
     - tiles 2.76 to 3.79 before levelling, 3.75 to 4.26 after
     - a chain stage of 480 to 650 um takes 0.23 ns, 0.48 ns a millimetre
       against 0.35 for the builder's long stages, and tile trees of
       0.5 to 1.7 ns had to be levelled to the slowest
   * - One free net as released, leaves clkbuf_8 of 16 within 150 um
     - 3.79 to 4.03
     - 9 levels, 242 ps of skew
   * - Leaves clkinv_16 (20 or 35 registers) or buf_12 (20)
     - 3.96 to 4.87
     - 10 to 13 levels
   * - Root buffer at the centre of the free registers, fed by a chain
     - 3.75 to 3.95
     - the builder still made 7 levels, with a fanout-1 clkinv_4
   * - West strip and SRAM-band registers on a net of their own from the mux
     - 2.91 to 3.93
     - the builder spent 1 ns of skew on the main tree
   * - Chosen leaves with the builder not timing the data paths; with no
       skew allowed on purpose
     - 3.76 to 4.06; unchanged
     - later; no effect
   * - Second driver for each late net above the leaves
     - 3.42 to 3.85
     - the extra input load made the parents later

4. Result
---------

The layout was built with ``make eco PNR_THREADS=8``, from the floorplan on
in run 2 and from the tree stage on in runs 3 and 4 (the synthesized netlist
of release 1.0 reused), and
checked with ``signoff run signoff/frer.toml --only
parasitics,slack,electrical,clocks -j 8 --out build/signoff/runN`` and
``scripts/clock_report.tcl`` on those parasitics. Three runs decided the
result; each kept what the one before had.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core tree, routed, ss (ns)
     - Free / gated registers (ns)
     - Setup, hold (ns)
     - Hold cells (tree stage, final)
   * - release 1.0
     - 
     - 3.922, skew 0.435
     - 3.556 to 3.922 / 3.487 to 3.753
     - +0.930, +0.104
     - 1,693, 2,354
   * - run 2
     - set leaves, no tap on the root
     - 3.612, skew 0.442
     - 3.170 to 3.530 / 3.290 to 3.612
     - +1.252, +0.094
     - 1,121, 1,397
   * - run 3
     - run 2, trunk rule on every level, gates 0.13 ns early
     - 3.612, skew 0.541
     - 3.138 to 3.440 / 3.071 to 3.612
     - +1.176, +0.128
     - (tree stage not kept), 1,445
   * - run 4
     - run 3, gate feeds of clkinv_16
     - 3.497, skew 0.460
     - 3.147 to 3.445 / 3.037 to 3.497
     - +1.076, +0.127
     - 1,188, 1,403

In run 3 the free tree came 0.09 ns earlier with the rule on every level,
and the latest sinks were the west copies of the lane gates of ports 1 and 2
(3.585 to 3.612 ns). Their nearest tap in the clock's polarity was the
builder's first branch net, 1.3 to 1.8 mm away, so each needed a repeater,
and a clkbuf_16 tap cell and repeater took 0.37 ns each. With clkinv_16 in
the feeds (run 4) the core tree met 3.5 ns, by 3 ps.

The table compares the six attempts on the core tree at ss_100C_1v60.
"Builder" is the builder's own latency of the free tree from the stage log;
"placement" is ``scripts/clock_report.tcl`` on the tree-stage DEF with
placement estimates; "routed" the same report on the routed DEF with
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Builder (ns)
     - Placement (ns)
     - Routed (ns)
   * - Stock tree
     - 4.90 to 4.98
     - 6.03, skew 0.35
     - 
   * - Own pre-tree hook
     - 3.47
     - 4.25, skew 0.38
     - 4.013, skew 0.390
   * - Scripted trunk
     - 
     - 3.76, skew 0.81
     - 4.185, skew 1.396
   * - Larger clusters, top-metal trunks
     - 3.33 to 3.49
     - 4.266, skew 0.315 (trial a)
     - 4.063, skew 0.349
   * - Gates on early taps, NAND-NAND mux (netlist of f9cfa6a)
     - 2.07 to 2.23
     - 3.504, skew 0.318
     - 3.409, skew 0.473
   * - Same scripts, final netlist (release 1.0)
     - 2.47 to 2.60
     - 3.983, skew 0.461
     - 3.922, skew 0.435
   * - Set leaves, trunk rule, clkinv_16 feeds (this attempt, run 4)
     - 2.33 to 2.54
     - 3.765, skew 0.545
     - 3.497, skew 0.460

Hold cells and the worst setup path at ss_100C_1v60:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - Worst setup path
     - Hold cells on it
   * - release 1.0
     - 2,354 (1,097 dlygate4sd3_1)
     - ``g_port[2].u_ingress_lane.word[3]`` to ``word[52]``, +0.930 ns
     - 7, 4.731 ns
   * - run 4
     - 1,403
     - ``g_port[1].u_ingress_lane.word[3]`` to ``word[39]``, +1.076 ns
     - 6, 3.859 ns

The same grouping as in section 1 on run 4 (``make clock-levels`` with the
parasitics of run 4; 689 endpoints, and 37 cells that lead to an output
port):

.. list-table::
   :header-rows: 1

   * - Launch -> capture
     - Cells, release 1.0
     - Cells, run 4
     - Skew at ss / ff on run 4 (ns), means by gate
   * - no hold path in the functional mode
     - 634
     - 131
     - 
   * - within one lane gate or west copy
     - 760
     - 614
     - 0 / 0
   * - lane gate or west copy -> free register
     - 413
     - 140
     - -0.173 to 0.206 / -0.038 to 0.107
   * - free register -> west copy or lane gate
     - 1
     - 46
     - 0.033 to 0.183 / -0.004 to 0.043
   * - free -> free register
     - 125
     - 44
     - 0.045 / 0.023
   * - input ports -> receive, management and core registers
     - 339
     - 373
     - 
   * - other pairs
     - 82
     - 18
     - 

The gated-to-free pairs lost two thirds of their cells: the gated registers
now lead the free ones by 0.21 ns at most at ss (lane of port 0) and
0.11 ns at ff, against 0.38 and 0.18 ns before, and the west copies now
arrive after their free neighbours at ss (by 0.17 ns), nearly with them at
ff. The cells within gated branches and on input ports do not depend on the
tree.

On run 4 the former worst endpoint ``word[52]`` of port 2 carries 3 hold cells
(3.013 ns) and +1.892 ns of setup slack. Sign-off does not need the padding
at either endpoint: on release 1.0 the worst hold path into ``word[52]`` has
+1.731 ns in the functional mode at ff_n40C_1v95 (the register to itself),
+1.374 ns in shift mode at ff_n40C_1v95 and +4.366 ns at ss_100C_1v60 (from
the receive FIFO of the port, whose tree arrives 1.09 ns and 2.97 ns earlier
than the core tree in shift mode). The cells came from the tree stage's
repair on the flow's own constraints, where ``scan_mode`` is left free; the
path that asked for them there was not traced.

The release run (``runs/signoff_release11.rst``) built the same layout from a
fresh clone of the final commit and gives the clock report at both corners
and modes.

5. Not done
-----------

* Only the functional mode at ss_100C_1v60 of runs 3 and 4 was read with the
  clock report before the release run (run 2 at both corners and modes).
* The 3 ps margin of run 4 at ss_100C_1v60 rests on the flow repeating the
  same layout; the release run confirms it from a fresh clone.
* The builder's levels above the leaves were not replaced: every scripted
  top tried was later (section 3), and the shape of those levels still
  follows the builder's timing of the data paths.
* The hold cells that the flow's constraints ask for beyond sign-off's need
  (section 4) were not removed; the path in the flow's constraints that asks
  for them was not traced.
* The trials of section 3 were judged at the tree stage on placement
  estimates only; none was routed.
* The builder's trunk stages were not brought to the tree's 0.18 ns slew:
  routed they run at 0.24 to 0.33 ns. Chains of clkinv_16 at 0.18 ns took
  0.48 ns a millimetre against 0.35 for the builder's long stages (section 3).
* The west copies of the lane gates are still fed over 1.3 to 1.8 mm from
  the builder's first branch net, the nearest tap in the clock's polarity
  that is early enough; no tap of the free tree near them is. Their skew to
  the free registers of the west strip moves from -0.17 ns at ss to -0.03 ns
  at ff, against +0.28 and +0.17 ns for the west copy of port 1 on release
  1.0, so they do not track much better; they now arrive after their free
  neighbours at both corners.
