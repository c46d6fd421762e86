.. ============================================================================
.. eco_arbiter.rst - Arbiter change as a functional ECO on release 1.1
.. ============================================================================

Arbiter change as a functional ECO on release 1.1
=================================================

The ranking of ports under buffer pressure (Clatskanie-FRER specification,
section 5.2) changes ``output_arbiter.sv`` and passes the page and descriptor
counts and an open-frame flag from each buffer manager to it. The change is
the patch ``eco/frer_rtl.patch``, which ``make`` applies to a copy of the
frozen RTL. The copy is synthesized with the frozen synthesis settings, and
the ECO stage (``make functional-eco``) brings the change into the routed
database of release 1.1 (the ECO-stage database of commit 34ab87d, which
``make`` rebuilds byte for byte from the frozen files).

1. Method
---------

``flow/scripts/eco_cones.py`` compares the synthesized netlists of release
1.1 and of the patched RTL. Gate and net names differ between the two, so it
evaluates every net under the same random values of the leaves (registers,
ports and SRAM outputs, which keep their names) and the Liberty functions of
the gates, 16,384 patterns at once, a third of them uniform, a third mostly 0
and a third mostly 1. A register input whose values differ marks
a changed register, and its whole fan-in cone, up to registers, ports and
SRAM outputs, is written out with names of the ECO's own. New registers are
written with their clock's sibling register. The equivalence check of
sign-off then proves the result.

``flow/scripts/functional_eco.tcl`` applies the list to the routed database
with OpenROAD's database commands:

* New registers are made as the layout's scan flops, the cones' gates are
  made and wired, and each changed register's inputs move to the new cones.
* Starting from the nets that the changed registers no longer read, every
  gate, buffer or tie that then drives nothing is taken out, with its
  antenna diodes, and the walk goes on through its inputs.
* New cells start at the centre of their placed neighbours. The global
  placer then spreads them onto free sites in its routability mode, with
  every other cell locked, and they are legalized with the same cells
  locked (runs 1 to 4 legalized them at the centre).
* Nets of other cells whose li1 wires or contacts lie within 0.17 um of a
  new, moved or resized cell lose their wires and are routed again.
* Each new register joins the nearest leaf of its tree that drives fewer
  than 20 registers and whose latest register arrival is at least 0.1 ns
  ahead of its tree's latest (runs 1 to 4 took the nearest leaf), and its
  scan chain ahead of the nearest scan flop of the same tree. The chain
  list is written anew.
* Slew, setup and hold are repaired on the sign-off modes' functional
  constraints with propagated clocks, first on placement estimates and then
  on the extracted routes, up to three passes. Repair may change only the
  ECO's own cells and the nets that reach them, and a net that the router
  took round the new cells and that then breaks its slew limit, with its
  driver. Hold is repaired with 0.05 ns in hand and setup with 0.2 ns.
* A net still over the final slew margin after a pass's repair gets the
  next size of its driver in the same pass, legalized and routed like
  every other repaired cell (runs 1 to 4 left this to a separate finishing
  step after routing).
* Only the nets touched since the last route lose their wires, and the
  router routes them incrementally. The global route accepts no overflow,
  so that detailed routing starts only on a route without it. Fill goes
  back last.

The stage fails if a slew limit or a path into a changed register still
misses after the last pass, if any net stays over the final slew margin, if
the router's last report lists any violation, or if a pin of a routed net
is not reached by a wire of its net (``flow/scripts/route_check.tcl``).
``eco_cones.py --check`` then compares every register input and output of
the ECO netlist with the patched synthesized netlist. The frozen table of the ECO's sign-off configuration is written by
``flow/scripts/eco_frozen.py`` from the release DEF and the ECO DEF.

2. Trials
---------

The router's own netlist update was tried first (tools/README.rst). It gave
every scan flop the plain flop of the synthesized netlist and cut the wires
of 32,160 nets, so the stage was written in OpenROAD's commands instead. The
stage was then brought up on a trial RTL change (a rotating start for the
priority search, with two new registers), which needs the same steps. Each
trial below decided something.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Seen
     - Change that followed
   * - 1
     - Repair changed 1,013 cells, most of them off the changed cones, and
       port paths read 1.6 ns of setup and 4.0 ns of hold misses that
       sign-off does not see.
     - The port budgets of the SDC count from the tree's mean arrival only
       when the session says the tree is built. Repair was limited to the
       ECO's own cells and nets.
   * - 2, 3
     - Sign-off's equivalence check failed on 60 registers, and the new
       check found 30 differing register inputs.
     - The cones had reused gates of the release netlist by name. The
       layout's repair had put an inverter ahead of one such gate and moved
       its loads, so its name no longer stood for its function. Cones are
       now taken whole, and the check runs in the stage. It passes on the
       release layout (0 of 17,011 inputs differ).
   * - 4
     - Setup +1.30 ns on the changed paths, but slews up to 1.85 ns.
     - Slew repair (repair_design) runs ahead of timing repair.
   * - 6
     - Slews up to 0.91 ns after one pass on the extracted routes. Nets that
       the ECO never touched came back up to 2.4 times longer, because the
       incremental router rerouted them round the new cells.
     - Up to three passes; gates taken out only along the walk from the
       changed registers (trial 6 had also removed 194 unrelated dangling
       ties and their diodes).
   * - 7
     - Changed paths met by 1.05 ns and slews converged (212 to 18
       violations with margin), but two untouched nets stayed at 0.61 and
       0.52 ns.
     - Nets the router lengthened may be buffered.

3. Runs of the arbiter change
-----------------------------

The runs below brought in ``eco/frer_rtl.patch`` as committed. The figures
are the stage's own (functional constraints, its extraction with sign-off's
rules) unless sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Seen
     - Change that followed
   * - 1
     - 66 changed and 52 new registers, 1,062 gates. Placement repair
       changed 1,665 cells (before it -12.3 ns into ``cand_nearest``, after
       it +1.08 ns); the first route left an overflow of 2,992, and after
       three passes one untouched net read 0.55 ns. A full sign-off run of
       this layout, with a configuration that pointed at its files, passed 27
       checks, slack among them (setup +0.522 ns, hold +0.126 ns, 42 of 42
       items), clocks, frozen, DRC and LVS, and failed electrical (that net
       at 0.567 ns), equiv (``u_output_arbiter.passed[3]``) and rtl (57
       registers, all fed by ``passed[3]``).
     - Drivers of nets that the router lengthened may be resized. The
       changed register ``passed[3]`` differs from the patched netlist in
       about 1 of 1,100 patterns, which 512 uniform patterns missed; the
       comparison now uses 16,384 patterns, two thirds of them biased, and
       finds it (the stage's own check fails on run 1's netlist).
   * - 3
     - 3,223 nets routed, 1,786 cells added by repair; after three passes
       four pins of untouched nets read 0.50 to 0.51 ns, over the limit.
     - Nets within 5 % of the limit count as misses in every pass, unless
       they were already that close in the release layout (none was), and
       up to four passes are made.
   * - 4
     - 67 changed and 52 new registers, 1,065 gates; 1,534 cells changed on
       placement, then 88, 15, 11 and 0 in the four passes on extracted
       routes; 3,084 nets routed and 1,648 cells added by repair. Two nets
       stayed over the margin (0.579 and 0.507 ns), whose drivers repair
       left alone.
     - A finishing step (``flow/scripts/eco_finish.tcl``) resizes the
       driver of each net still over the margin. It was first run on run
       4's database, which the stage as committed writes unchanged.

The finishing step resized ``rebuffer5374`` (inv_2 to inv_4) and
``load_slew47430`` (buf_4 to buf_6), and the stage's extraction then read the
worst slew 0.026 ns under the limit. The check of the ECO netlist against the
patched synthesized netlist found 0 of 17,115 register inputs and outputs
different. Against the release 1.1 DEF the ECO takes out 557 cells (the old
cones' gates, their hold cells and antenna diodes), moves 13 by one or two
sites within their rows beside new cells and diodes, and adds 52 sinks to
the core tree, which ``signoff/frer_eco_frozen.toml`` lists.

``make functional-eco`` from a fresh clone of commit b69cc4f with an empty
build folder (43 minutes on 6 threads) rebuilt the release 1.1 ECO-stage
DEF with its checksum (b26a084b) and then the ECO in one pass: its DEF
(86ad1850), netlist (5a784a9a) and frozen table equal those judged by
sign-off.

4. Run 5: placement on free sites and no step after routing
------------------------------------------------------------

The sign-off of run 4 failed ``routing`` and ``lvs`` on two li1 shorts at
``rebuffer5374`` (``runs/signoff_eco12.rst``). They were the end of a chain:
the new cells were legalized at the centre of their neighbours in the
congested arbiter, the first incremental route overflowed, the router took
nets round the new cells, repair added buffers for the longer nets, and the
finishing step resized two drivers in place, moved one 16.4 um onto other
nets' li1 and rerouted only that driver's nets. Run 5 changes the stage at
each link (section 1): the global placer spreads the new cells from the
centre onto free sites with every other cell locked, repair resizes the
drivers of nets still over the slew margin inside its passes, the nets with
li1 under every new, moved or resized cell lose their wires, and the stage
fails on any violation in the router's last report or any pin that no wire
of its net reaches. A new register joins a leaf only if its release arrival
is at least 0.15 ns ahead of its tree's latest.

Run 4 was rebuilt here from commit b69cc4f's scripts on the same release
database, so that both columns below come from this machine. Figures are
the stage's own (functional constraints, both corners, its extraction with
sign-off's rules); the congestion is the router's, counted against the
capacity left after its layer adjustments, and the detour compares each net
whose pins the ECO left alone and whose release wire is 20 um or longer.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 4 (b69cc4f)
     - Run 5 (36e2e61)
   * - New cells over 20 um from their neighbours' centre
     - 83 of 1,117 (legalization only)
     - 568 of 1,117, at most 133 um
   * - First incremental route: overflow left by the ECO's nets
     - 2,836
     - 2,318
   * - Same route after rerouting round the congestion
     - 989 edges over by 1,416 tracks, all with free tracks
     - 907 edges over by 1,287 tracks, all with free tracks
   * - Congested gcells in the arbiter (1500-1800 by 700-1100 um)
     - not recorded
     - 545 (release layout: 24)
   * - Cells changed by repair on placement
     - 1,534
     - 1,341
   * - Cells added by repair, all passes
     - 1,648, then 2 resized by the finishing step
     - 1,390, no step after routing
   * - Hold cells added
     - 5
     - 2
   * - Nets routed by the stage
     - 3,084, then 7 by the finishing step
     - 3,192, of them 505 with li1 under a placed cell
   * - Longest detour of a net that the ECO did not change
     - 2.66 times (``net19311``, 30 to 81 um)
     - 3.18 times (``net9679``, 46 to 146 um)
   * - Router violations in the last report
     - 0 in the stage, 12 in the finishing step
     - 0
   * - Changed paths, worst setup and hold (core clock)
     - +0.31 ns, +0.30 ns
     - +0.21 ns, +0.26 ns
   * - Whole block, worst setup and hold in the stage
     - not reported
     - +0.21 ns, +0.14 ns
   * - Core tree's latest leaf arrival (stage extraction)
     - not reported
     - 3.335 ns against 3.333 ns in the release

The global placer spread the cells, but the overflow fell by only a sixth.
The arbiter's own nets fill its region, so the added cones' wires cross the
same gcells wherever their cells stand. Two placements judged at the first
global route before run 5 (target densities 0.55 and 0.6, against 0.7)
overflowed by 2,269 and 2,206 and came to 1,014 and 844 edges over the
adjusted capacity, so the default density was kept. In every pass the global
route ended with free tracks on every edge, and the detailed router finished
with 0 violations. The longest detour belongs to a net that the detailed
router moved to make way, not one that the stage took up.

The two hold cells stand at (1508.8, 1430.7) and (1755.8, 843.2) um, ahead
of the scan inputs of ``g_port[3].u_buffer_manager.head_p[26]`` and
``g_port[1].u_ingress_lane.buf_length[9]``, the chain neighbours of two new
registers. Repair sees the functional constraints at ss_100C_1v60 and
ff_n40C_1v95, and these constraints time the paths into scan inputs too.

The leaves that took new registers, with their registers and latest
register arrival in the stage's extraction:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers before, after
     - Arrival before, after (ns)
   * - ``clknet_leaf_30``
     - 19, 20
     - 3.180, 3.243
   * - ``clknet_leaf_108``
     - 15, 18
     - 3.174, 3.255
   * - ``clknet_leaf_123``
     - 19, 20
     - 3.174, 3.236
   * - ``clknet_leaf_201``
     - 17, 20
     - 3.181, 3.245
   * - ``clknet_leaf_202``
     - 16, 17
     - 3.183, 3.241
   * - ``clknet_leaf_300``
     - 16, 20
     - 3.173, 3.243
   * - ``clknet_leaf_302``
     - 16, 20
     - 3.174, 3.243
   * - ``clknet_leaf_303``
     - 19, 20
     - 3.176, 3.239
   * - ``clknet_leaf_305``
     - 19, 20
     - 3.182, 3.242
   * - ``clknet_leaf_307``
     - 18, 20
     - 3.177, 3.279
   * - ``clknet_leaf_310``
     - 19, 20
     - 3.176, 3.245
   * - ``clknet_leaf_331``
     - 19, 20
     - 3.180, 3.224
   * - ``clknet_leaf_333``
     - 19, 20
     - 3.182, 3.239
   * - ``clknet_leaf_338``
     - 18, 20
     - 3.182, 3.248
   * - ``clknet_leaf_339``
     - 15, 20
     - 3.142, 3.207
   * - ``clknet_leaf_340``
     - 17, 20
     - 3.150, 3.185
   * - ``clknet_leaf_341``
     - 19, 20
     - 3.143, 3.184
   * - ``clknet_leaf_490``
     - 1, 13
     - 3.134, 3.299
   * - ``clknet_leaf_496``
     - 17, 20
     - 3.177, 3.199
   * - ``clknet_leaf_500``
     - 13, 15
     - 3.174, 3.198

Every leaf is of ``core_free_clk``, whose latest leaf moved from 3.333 to
3.335 ns, and the latest of the whole core tree (3.415 ns, a gated branch)
did not move. The leaf names above drop the tree's suffix. Sign-off's
parasitics give the figures of the clock report (section 5).

The route check was seen to fail on a bad input: run on the finishing
step's report of run 4, ``tclsh flow/scripts/route_check.tcl
finish_route_drc.rpt`` printed ``route_check: 12 violations`` (9 shorts, 3
metal spacing) and exited with status 1, and on run 5's report 0 and status
0. The pin check found 0 unreached pins on three intact nets of run 5's
database, one when a net's wire was taken off (``pressure_eco_eco_net_132
(no wire)``), and one when a load was moved 10 um (``wire49699/A``), in a
probe session.

``make functional-eco`` in a fresh clone of commit 7da6738 with an empty
build folder rebuilt the release 1.1 ECO-stage DEF with its checksum
(b26a084b) and wrote the same run 5 DEF (06d758f4) as the trial build of the
same scripts. An earlier build of run 5, whose leaf rule read the arrivals
after the netlist edit and kept 0.1 ns off the latest, passed every check of
a full sign-off run of ``signoff/frer_eco.toml`` but ``routing`` and
``lvs``, which failed only because their pending rows for the shorts of run
4 had nothing left to cover.

Not done: the changed paths were judged on the functional constraints only;
shift mode is left to sign-off. The congestion of the arbiter region was
reduced by a sixth only, and a net that the detailed router moved to make
way came back 3.18 times longer.
