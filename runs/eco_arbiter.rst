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
* New cells start at the centre of their placed neighbours and are legalized
  with every other cell locked.
* Each new register joins the nearest leaf of its tree that drives fewer
  than 20 registers, and its scan chain ahead of the nearest scan flop of
  the same tree. The chain list is written anew.
* Slew, setup and hold are repaired on the sign-off modes' functional
  constraints with propagated clocks, first on placement estimates and then
  on the extracted routes, up to three passes. Repair may change only the
  ECO's own cells and the nets that reach them, and a net that the router
  took round the new cells and that then breaks its slew limit, with its
  driver. Hold is repaired with 0.05 ns in hand and setup with 0.2 ns.
* Only the nets touched since the last route lose their wires, and the
  router routes them incrementally. Fill goes back last.

The stage fails if a slew limit or a path into a changed register still
misses after the last pass, and ``eco_cones.py --check`` then compares every
register input and output of the ECO netlist with the patched synthesized
netlist. The frozen table of the ECO's sign-off configuration is written by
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

Not done: the changed paths were judged on the functional constraints only;
shift mode is left to sign-off. The trial layout's congestion (overflow of
about 3,000 in the first incremental route) was not reduced, and nets that
the router took round the new cells grew up to 2.4 times longer.
