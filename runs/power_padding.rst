.. ============================================================================
.. power_padding.rst - Causes of the hold cells on release 1.2
.. ============================================================================

Causes of the hold cells on release 1.2
=======================================

The release 1.2 layout (commit 3ce169d) carries 1,409 hold cells (instances
named ``hold*``). The tree stage's repair inserted 1,188 of them and the
global-route stage's repair 254; 1,149 of the tree stage's and the rest of
the later ones survive to the final layout. Sign-off reads a worst hold slack
of +0.143 ns (functional) and +0.126 ns (shift) at ff_n40C_1v95 with them in
place. This record traces which constraint or setting asked for each group of
cells, and how many of them sign-off needs. The flow was not changed.

1. How the flow repairs hold
----------------------------

Hold is repaired twice, each time in one session with both corners loaded
(``CORNERS = slow fast``), the flow's constraints (``constraints/frer_flow.sdc``,
``scan_mode`` and ``scan_en`` free) and a margin of 0.15 ns
(``HOLD_SLACK_MARGIN``) on top of the SDC's 0.05 ns hold uncertainty. The tree
stage repairs in ``flow/scripts/cts_hook.tcl`` on placement estimates, the
global-route stage in the stock ``global_route.tcl`` on global-route
estimates. The stage logs read:

.. code-block:: text

   4_1_cts.log
   repair_timing -setup_margin 0 -hold_margin 0.15 -repair_tns 100 -match_cell_footprint -verbose
   [INFO RSZ-0046] Found 845 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -4.788 | -312.763 | u_reg_port.reg_rdata\[16\]$_DFFE_PP_/SCD
           5 |      11 |     680 |            0 |    +0.2% |  -1.655 | -91.670 | g_port\[3\].u_rx_frontend.pin_data\[12\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 1188 hold buffers.

   5_1_grt.log
   repair_timing -setup_margin 0 -hold_margin 0.15 -repair_tns 100 -verbose
   [INFO RSZ-0046] Found 184 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.329 |  -3.165 | g_port\[1\].u_ingress_lane.word\[52\]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 254 hold buffers.

2. Method
---------

Each hold cell was given the endpoint of the worst hold path through its
output. That endpoint's slack was then read in six views of the tree-stage
DEF, with every hold cell taken out and its loads moved back to its input
net. The views were placement estimates, propagated clocks and the SDC's 5 %
derate. Sign-off's view was read on the release DEF with sign-off's ff
parasitics and the mode SDC, with the hold cells in place. Its slack with
the cells bypassed is the path's slack less the cells' own delays on it.

The views and their endpoint counts are listed below. "Below 0.15" is what
the flow's margin repairs.

.. list-table::
   :header-rows: 1

   * - View (tree-stage DEF, hold cells out)
     - Worst (ns)
     - Endpoints below 0.15 ns
     - Endpoints below 0
   * - flow SDC, ss and ff in one session (the flow's view), ss scene
     - -5.169
     - 349
     - 332
   * - same session, ff scene
     - -2.087
     - 1,635
     - 494
   * - flow SDC, ff alone
     - -2.087
     - 1,635
     - 494
   * - functional SDC, ff alone
     - 
     - 588
     - 97
   * - shift SDC, ff alone
     - -2.087
     - 1,040
     - 349
   * - functional SDC, ss alone
     - 
     - 77
     - 76
   * - shift SDC, ss alone
     - -5.169
     - 235
     - 225

The flow's view reproduces the log's worst endpoint, ``reg_rdata[16]`` from
``scan_in[1]``, at -5.169 ns against -4.788 ns in the log. The log's count of
845 endpoints was not reproduced. The repair also resized 60 cells, which
are not undone here, and the count may follow a rule other than the margin.

3. Causes
---------

The table below sorts the tree stage's 1,188 cells by the first test that
explains them. The tests run in this order: the flow's view meets 0.15 ns;
the path starts at a scan input; no mode view falls below 0.15 ns at either
corner; sign-off at ff needs the path padded (bypassed slack below 0); the
mode views lie between 0 and 0.15 ns; the mode views fall below 0 on
estimates but sign-off at ff does not.

.. list-table::
   :header-rows: 1

   * - Cause
     - Cells
     - Setting or line
   * - sign-off at ff needs them (bypassed slack below 0)
     - 763
     - see section 4
   * - scan inputs, minimum input delay 0 from the clock pin
     - 51
     - ``set_input_delay -clock mgmt_clk -min 0.0 -add_delay [get_ports scan_in*]``
       (flow SDC). The shift SDC has the same line.
   * - hold margin: mode views at 0 to 0.15 ns
     - 209
     - ``HOLD_SLACK_MARGIN = 0.15``
   * - tree-stage estimates below 0, sign-off at ff not
     - 109
     - repair on placement estimates, ``estimate_parasitics -placement`` in
       the tree-stage hook
   * - flow SDC only: no mode view below 0.15 ns at ss or ff
     - 37
     - ``scan_mode`` and ``scan_en`` free in the flow SDC
   * - flow's view meets 0.15 ns now (later resizing or another path)
     - 19
     - 
   * - slow corner's latency at the fast one
     - 0
     - ``CORNERS = slow fast``

The candidate of a gated clock taking the slow corner's latency at the fast
corner accounts for no cell. In the two-corner session, the ff scene's
slack equals that of a session with ff alone at every one of the 1,169
endpoints the two share (no difference over 5 ps). The tree has no
generated or divided clock, and the lane gates are clock gates, not clock
definitions.

The named paths below show each cause. The flow's view gives the ss and ff
scenes. The mode view is the tree stage at ff (the ss view in brackets where
it decides). Sign-off gives the bypassed slack at ff in the mode named.

.. list-table::
   :header-rows: 1

   * - Path (launch -> capture pin)
     - Flow ss / ff (ns)
     - Mode view (ns)
     - Sign-off ff, bypassed (ns)
     - Cells (tree stage, final)
     - Cause
   * - ``g_port[1].u_rx_fifo.memory[0][52]`` -> ``g_port[1].u_ingress_lane.word[52]/D``
     - -1.136 / -0.544 (mgmt_clk)
     - shift -0.542 (ss -1.127); functional, no path below 0.15
     - shift -0.067; functional +0.377 (the register to itself)
     - 3, 6
     - sign-off's shift mode
   * - ``scan_in[1]`` -> ``u_reg_port.reg_rdata[16]/SCD``
     - -5.169 / -2.087
     - shift -2.087
     - shift -1.908
     - 7, 7
     - scan input
   * - ``rx3_data[12]`` -> ``g_port[3].u_rx_frontend.pin_data[12]/D``
     - -1.736 / -0.762
     - functional -0.747
     - functional -0.637
     - 3, 5
     - receive input, sign-off needs them
   * - ``u_reg_port.held_wdata[3]`` -> ``u_reg_port.rx_drops[3]/D``
     - met / +0.005
     - functional +0.005
     - functional +0.299
     - 1, 1
     - hold margin
   * - ``g_port[3].u_ingress_lane.byte_count[11]`` -> ``g_port[3].u_buffer_manager.open_word[1]/SCD``
     - met / +0.006
     - shift +0.006
     - shift +0.046
     - 1, 1
     - hold margin
   * - ``u_reg_port.reg_rdata[29]`` -> ``scan_out[7]``
     - -0.396 / -0.269
     - no path below 0.15
     - shift +2.097
     - 1, 1
     - flow SDC only

4. What sign-off needs
----------------------

The earlier record of the core tree with set leaves (section 1) put 760 cells
"within one lane gate at zero skew". It grouped them by each endpoint's
worst path in the functional mode, which for ``word[52]`` is the register to
itself. The path that asks for the cells is the receive FIFO word into the
lane word's D pin. The flow times it as mgmt_clk to mgmt_clk through the
receive and core clock muxes. Sign-off's shift mode times the same path as
scan_clk to scan_clk, with -0.921 ns of skew at ff on the routed layout: the
receive tree reaches its registers earlier than the gated core tree. The
scan flops' Liberty hold check on D has no condition on SCE, so
``set_case_analysis 1`` on ``scan_en`` does not remove it. These cells are
not an artefact of the flow. Sign-off needs them for a path that carries no
data in either mode.

The release layout's 1,409 cells are grouped below by the pair of the worst
path through each cell at ff, over both modes. The weighted column counts,
for each padded path, only the share of its cells whose delay sign-off needs
(rounded up). It is an estimate, because bypassing a cell also changes its
driver's load.

.. list-table::
   :header-rows: 1

   * - Path group (sign-off, ff)
     - Cells
     - From the tree stage
     - On paths below 0 bypassed
     - Needed, weighted
     - Worst bypassed (ns)
   * - receive FIFO word -> lane word D pin (shift mode)
     - 640
     - 585
     - 603
     - 343
     - -0.397
   * - receive input port -> pin register
     - 273
     - 172
     - 273
     - 191
     - -0.637
   * - scan link into an SCD pin
     - 230
     - 173
     - 0
     - 0
     - +0.000
   * - other register pairs
     - 210
     - 163
     - 33
     - 22
     - -0.512
   * - scan input -> first register
     - 51
     - 51
     - 51
     - 51
     - -1.908
   * - register -> scan output
     - 5
     - 5
     - 0
     - 0
     - 
   * - total
     - 1,409
     - 1,149
     - 960
     - 607
     - 

On this estimate, sign-off at ff needs about 600 of the 1,409 cells. About 450
are not on any path that sign-off at ff fails without them. The other 350 sit
in chains longer than their path needs. The 260 cells that were added after
the tree stage split as follows: 146 on paths that sign-off at ff fails
without them, 75 between 0 and 0.15 ns, and 39 above.

The stage estimates were compared with sign-off at 815 endpoints, each in
the same mode at ff with the hold cells out. Sign-off's bypassed slack less
the tree stage's slack is at worst -0.056 ns, -0.010 ns at the 5th
percentile, +0.075 ns at the median and +0.271 ns at the 90th percentile.
Routing almost always helps hold here.

5. Settings for a re-implementation
-----------------------------------

These settings follow from the figures above. None has been built or
checked.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.2
     - Re-implementation
     - Cells at stake
   * - ``HOLD_SLACK_MARGIN``
     - 0.15 ns
     - 0.06 ns, the worst measured loss from tree-stage estimates to
       sign-off (-0.056 ns), on top of the 0.05 ns uncertainty
     - most of the 209 margin cells and part of the 109 estimate cells
   * - D pins of scan flops in shift mode
     - timed on scan_clk in the shift SDC, and on mgmt_clk through every mux
       in the flow SDC
     - a hold exception from the receive FIFO registers to the lane word D
       pins in the shift mode and in the flow SDC. Its written reason:
       ``scan_en`` at 1 selects SCD. It needs a proof with ``scan_en`` tied
       to 1 before use. The other route is to balance the receive trees to
       the core tree under scan_clk.
     - 640
   * - receive input budgets
     - ``set_input_delay -clock rxN_clk -min 0.0`` from the clock pin, while
       the receive tree takes about 0.8 ns at ff
     - the specification's minimum input delay, or the mean-arrival
       reference that the east and south ports use, if the receive interface
       allows it. Otherwise the cells stay.
     - 273
   * - scan inputs
     - minimum delay 0 from the management clock pin, in the shift SDC and
       added to the flow SDC
     - a tester minimum delay against the mean arrival of the management
       tree, as the functional SDC gives the scan ports
     - 51
   * - ``scan_mode`` and ``scan_en`` in the flow SDC
     - free
     - keep free (the shift paths need repair), but add the exception above.
       Scan outputs then need no padding beyond shift mode (5 cells).
     - 37
   * - ``CORNERS`` in one session
     - slow fast
     - unchanged. No latency mixing was found on this tree, because it has
       no generated clock.
     - 0

6. What was run
---------------

Base: release 1.2 of commit 3ce169d, read from the reference build
(``flow/cts/frer.def``, ``functional_eco/layout/frer.def``, sign-off's
``frer_eco`` parasitics, reports and stage logs). Build folder:
``/var/cache/frer-padding`` (scripts in ``scripts/``, tables and logs in
``runs/``). Every session was run from the repository's root, so that the
SDCs' relative paths resolve.

.. code-block:: text

   python3 scripts/hold_map.py <DEF> runs/hold_map_{cts,final}.tsv
   PAD_DEF=.../flow/cts/frer.def PAD_CORNERS="ss ff" PAD_SDC=flow PAD_OUT=runs/cts_flow_ssff
     openroad -no_init -no_splash -threads 2 -exit scripts/hold_session.tcl   (through-paths only)
   PAD_DEF=.../flow/cts/frer.def PAD_CORNERS="ss ff" | "ff" | "ss" PAD_SDC=flow | func | shift
     PAD_THROUGH=0 PAD_REMOVE=1 PAD_ENDPOINTS=runs/endpoints.txt
     $(PNR_EXE) -no_init -no_splash -threads 1..2 -exit scripts/hold_session.tcl
   PAD_DEF=.../functional_eco/layout/frer.def PAD_CORNERS=ff PAD_SDC=func | shift
     PAD_SPEF=.../signoff/frer_eco/parasitics/ff_n40C_1v95.spef
     openroad -no_init -no_splash -threads 2 -exit scripts/hold_session.tcl
   python3 scripts/classify.py ; python3 scripts/needed.py

The views with the hold cells taken out ran in the place-and-route tool, the
one that repaired hold. On the same tree-stage DEF with the flow's SDC and both
corners, plain OpenROAD read +0.03 ns of worst hold with the cells in and the
tool -0.10 ns. OpenROAD counted 1,606 endpoints below 0.15 ns at ff with the
cells out, against the tool's 1,635. Sign-off's view ran in OpenROAD, as
sign-off does.

One session failed and was discarded. ``remove_buffers`` was given the hold
cells as one string, found none of them and removed all 13,206 buffers of
the design. The cells are now taken out by moving their nets' pins in the
database.

7. Not done
-----------

* Sign-off's view was read at ff only. The ss and tt corners were not read
  with the cells bypassed, so the cells that only the slow views on estimates
  ask for are not settled (section 2: 76 functional and 225 shift endpoints
  below 0 at ss).
* The global-route stage's view (global-route estimates) was not rebuilt. Its
  254 cells are judged only by sign-off (section 4).
* The bypassed slack subtracts the cells' delays on the worst path. The
  driver's lighter load and the shorter wire were not timed, and neither were
  the 60 cells that the tree stage's repair resized.
* The log's 845 violating endpoints at the tree stage were not reproduced
  (section 2).
* No setting of section 5 was built, and the hold exception for the D pins
  in shift mode has no proof yet.
