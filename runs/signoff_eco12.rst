.. ===========================================================================
.. signoff_eco12.rst - Sign-off of the arbiter ECO layout (release 1.2)
.. ===========================================================================

Sign-off of the arbiter ECO layout
==================================

1 Run
-----

``signoff run signoff/frer_eco.toml -j 8 --record --out
build/signoff/frer_eco`` on the ECO layout of functional ECO run 4 with its
finishing step (stage of commit b69cc4f, DEF 86ad1850, netlist 5a784a9a),
beside no other sign-off run. The same layout was rebuilt from a fresh
clone with equal checksums (``runs/eco_arbiter.rst``). The run's log was
in the build folder, which did not survive; the figures below are the ones
read from it when the run ended, and the run is not repeated here.

2 Verdict
---------

The run did not reach SIGNOFF PASS. Two checks failed:

- ``routing``: two shorts on li1 at the resized inverter ``rebuffer5374``
  near (1612, 1040) um, between ``net45257`` and ``net5374`` and between
  ``_035876_`` and ``net44805``.
- ``lvs``: the same shorts, which also join ``net5374`` to the supplies in
  the extracted netlist.

Every other check of the configuration passed: rebuilt, lock, design, size,
bench, structure, crossings, equiv, coverage, frozen, gatesim, macros,
power, exceptions, clocks, constrained, sdc, mutants and ir.

3 Cause
-------

The finishing step of the ECO (last slew fixes) swaps the driver of a net
over the slew margin for the next size in place (``inv_2`` to ``inv_4`` and
``buf_4`` to ``buf_6``), legalizes it with every other cell locked, and
reroutes only the nets of the resized cell. One of the two resized cells
moved 16.4 um in that legalization, and the larger inverter now lies over li1
wires of neighbouring nets.
The router's own report of the finishing step
(``build/functional_eco/layout/finish_route_drc.rpt``) lists 12 violations
left after 15 rounds at that place, and the step did not stop on them.

A probe on the finished database, which reads the li1 shapes of every net
within 20 um of each resized cell against the cell's outline widened by
0.17 um, finds the nets whose wires lie under the new outline:

.. list-table::
   :header-rows: 1

   * - Resized cell
     - Nets with li1 under the new outline
   * - ``rebuffer5374`` (``inv_4``)
     - ``_035876_``, ``net5374``, ``net44805``, ``net44780``, ``net45257``
   * - ``load_slew47430`` (``buf_6``)
     - ``net44607``, ``net44078``

The fix that follows from this, not made here: remove the wires of these
nets as well before the incremental route, and make the finishing step fail
when the router's report lists any violation.

4 Project checks on the same layout
-----------------------------------

- Scan shift check: PASS, 8 chains.
- Four-state reset check: PASS.
- Clock report: core tree 3.501 ns insertion and 0.460 ns skew at
  ss_100C_1v60, over the 3.5 ns target by 1 ps; 1.351 / 0.201 ns at
  ff_n40C_1v95; receive trees 1.600 to 2.035 ns and at most 0.112 ns skew.
- Link-drop timing run: not run on the ECO netlist.
- Hand-off views (``make eco-handoff``): check PASS, models within 2.7 ps of
  the block.
