.. ============================================================================
.. handoff_models.rst - Timing models of the hand-off against the block
.. ============================================================================

Timing models of the hand-off against the block
===============================================

``make handoff`` writes one Liberty model of the frer block for each corner
(``frer_ss_100C_1v60.lib``, ``frer_tt_025C_1v80.lib`` and
``frer_ff_n40C_1v95.lib``). Each is written by the router's
``write_timing_model`` in a session that loads that corner alone, on the ECO
layout with the corner's parasitics. The parasitics are extracted as sign-off
extracts them, in OpenROAD from the ECO DEF with the kit's maximum, nominal
and minimum RC rules and the same via resistances. Each corner's SPEF was
compared with sign-off's own file of that corner by ``cmp`` with the
``*DATE`` line left out, and all three were equal. The session reads
``constraints/frer_model.sdc``, which holds the functional clocks, the case
analysis of the functional mode and propagated clocks, but no driving cell,
load, derate or port budget. The models were compared with the block's own
timing by ``make handoff-compare`` on the layout of commit 612503e, with the
scripts of commit 76d5087.

1. SRAM arcs
------------

The SRAMs have a typical view only (``TT_1p8V_25C``), which every corner
reads. The model session finds by query the ports whose arcs pass an SRAM:
the source pins of every clock that reaches an SRAM clock pin, and every port
with a path into an SRAM input or out of an SRAM output. Only ``core_clk`` is
found, because every SRAM pin is driven from and read into registers inside
the block. Its clock tree arcs include the SRAM clock pins' load and its
minimum period includes the SRAM read and write paths. The library's
``comment`` attribute says that SRAM arcs are estimates from the typical SRAM
view at every corner and names ``core_clk``, and a comment above its pin group
repeats it. The parent must therefore treat the fast and slow models'
core-clock period and tree arcs as estimates.

2. Method
---------

Each corner was timed in two sessions of the router's timer, one on the
block (netlist and SPEF) and one on a wrapper that instantiates the model.
Both read the model SDC and set zero input and output delays on the ports of
four interfaces, so that neither side has a driver, load or derate. The
figures are the following.

- Setup is the clock period less the setup slack, and hold is the negative
  hold slack, both at the pin with zero input slew and including the clock
  uncertainty.
- Output max and min are the latest and earliest arrival at the output port
  after the clock edge at the clock pin.
- Latency is the earliest and latest rising arrival at the block's register
  clock pins, read in the model from its clock tree arcs at zero input slew.

Every input and output of the receive port 0, lookup, frame and register
interfaces was timed (492 values a corner). The tables give, for each
interface and check, the pin that binds on the block, the clock latency of
the core, rx0 and management clocks, and the pin with the largest difference.

3. Results
----------

The model matches the block's setup, hold and latency to 0.1 ps at every pin
and corner. The output maxima of the model lie up to 7.6 ps later than the
block's. The model keeps early and late clock-to-output times in two timing
groups of each output, and its early group equals the block's late arrival
(5.5139 ns at ``lkup_da[16]``, slow corner). The cause of the later late
group was not traced. It lies on the safe side for setup at the parent. The
output minima differ by 0.5 ps at most.

The table below gives the slow corner (ss_100C_1v60), in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15

   * - Pin
     - Check
     - Block
     - Model
     - Difference
   * - ``rx0_ctrl[1]``
     - setup
     - 2.6443
     - 2.6443
     - 0.0000
   * - ``rx0_ctrl[0]``
     - hold
     - -1.2603
     - -1.2603
     - 0.0000
   * - ``lkup_handle[3]``
     - setup
     - -1.4015
     - -1.4015
     - 0.0000
   * - ``lkup_handle[7]``
     - hold
     - 2.5837
     - 2.5837
     - 0.0000
   * - ``lkup_da[9]``
     - output max
     - 5.8967
     - 5.9018
     - +0.0051
   * - ``lkup_da[10]``
     - output min
     - 4.9595
     - 4.9595
     - 0.0000
   * - ``out_ready``
     - setup
     - 0.7394
     - 0.7394
     - 0.0000
   * - ``out_ready``
     - hold
     - 2.3316
     - 2.3316
     - 0.0000
   * - ``out_eop``
     - output max
     - 4.8748
     - 4.8769
     - +0.0021
   * - ``out_data[51]``
     - output min
     - 4.3182
     - 4.3182
     - 0.0000
   * - ``reg_wdata[17]``
     - setup
     - -2.1266
     - -2.1266
     - 0.0000
   * - ``reg_addr[2]``
     - hold
     - 4.1573
     - 4.1573
     - 0.0000
   * - ``reg_rdata[12]``
     - output max
     - 7.1417
     - 7.1459
     - +0.0042
   * - ``reg_ack``
     - output min
     - 6.6745
     - 6.6740
     - -0.0005
   * - ``core_clk``
     - latency min, max
     - 3.2685, 3.6005
     - 3.2685, 3.6005
     - 0.0000, 0.0000
   * - ``rx0_clk``
     - latency min, max
     - 1.2648, 1.4313
     - 1.2648, 1.4313
     - 0.0000, 0.0000
   * - ``mgmt_clk``
     - latency min, max
     - 4.7121, 4.7281
     - 4.7121, 4.7281
     - 0.0000, 0.0000
   * - ``lkup_da[16]``
     - output max
     - 5.5139
     - 5.5215
     - +0.0076

The typical (tt_025C_1v80) and fast (ff_n40C_1v95) corners are given in the
same way below, in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15

   * - Pin
     - Check
     - Block tt, ff
     - Model tt, ff
     - Difference tt, ff
   * - ``rx0_ctrl[1]``
     - setup
     - 1.4374, 1.0692
     - 1.4374, 1.0692
     - 0.0000, 0.0000
   * - ``rx0_ctrl[0]``
     - hold
     - -0.5593, -0.3631
     - -0.5593, -0.3631
     - 0.0000, 0.0000
   * - ``lkup_handle[3]``
     - setup
     - -0.7302, -0.3866
     - -0.7302, -0.3866
     - 0.0000, 0.0000
   * - ``lkup_handle[7]``
     - hold
     - 1.4387, 0.9957
     - 1.4387, 0.9958
     - 0.0000, +0.0001
   * - ``lkup_da[19]``
     - output max
     - 3.1977, 2.1047
     - 3.2003, 2.1056
     - +0.0026, +0.0009
   * - ``lkup_vid[9]``
     - output min
     - 2.7120, 1.7796
     - 2.7120, 1.7796
     - 0.0000, 0.0000
   * - ``out_ready``
     - setup
     - 0.2706, 0.1406
     - 0.2706, 0.1406
     - 0.0000, 0.0000
   * - ``out_ready``
     - hold
     - 1.3603, 0.9442
     - 1.3603, 0.9442
     - 0.0000, 0.0000
   * - ``out_eop``
     - output max
     - 2.6311, 1.7416
     - 2.6334, 1.7419
     - +0.0023, +0.0003
   * - ``out_data[20]``
     - output min
     - 2.3625, 1.5784
     - 2.3625, 1.5784
     - 0.0000, 0.0000
   * - ``reg_wdata[17]``
     - setup
     - -0.7275, -0.1379
     - -0.7275, -0.1379
     - 0.0000, 0.0000
   * - ``reg_addr[2]``
     - hold
     - 2.3820, 1.6386
     - 2.3820, 1.6386
     - 0.0000, 0.0000
   * - ``reg_rdata[17]``
     - output max
     - 3.8448, 2.5504
     - 3.8475, 2.5527
     - +0.0027, +0.0023
   * - ``reg_ack``
     - output min
     - 3.6707, 2.4372
     - 3.6707, 2.4372
     - 0.0000, 0.0000
   * - ``core_clk``
     - latency min, max
     - tt 1.7943, 1.9802; ff 1.2037, 1.3328
     - the same
     - 0.0000
   * - ``rx0_clk``
     - latency min, max
     - tt 0.6869, 0.7954; ff 0.4652, 0.5455
     - the same
     - 0.0000
   * - ``mgmt_clk``
     - latency min, max
     - tt 2.6219, 2.6329; ff 1.7600, 1.7692
     - the same
     - 0.0000
   * - ``lkup_da[2]`` (tt)
     - output max
     - 2.9090
     - 2.9141
     - +0.0051

The largest difference is +7.6 ps at the slow corner, +5.1 ps at the typical
corner and +2.3 ps at the fast corner, each on an output maximum.

4. Not checked
--------------

- The models were compared at zero input slew and zero load only. Their
  tables at other slews and loads, and their minimum period and pulse width
  arcs, were not compared with the block.
- No parent design has read the models. The wrapper session shows that the
  router's timer reads and links them.
- The SRAM arcs rest on the typical SRAM view at every corner. How far the
  real SRAM timing at the slow and fast corners lies from it is unknown.
- The block side uses the router's timer, not sign-off's. Its slack at the
  slow corner lies within 3 ps of sign-off's (1.2228 ns setup and 0.3388 ns
  hold, against 1.2220 and 0.3357 ns).

5. Release layout
-----------------

``make handoff`` and ``make handoff-compare`` were run again on the layout of
commit 6b254fd, built by ``make signoff`` from a fresh clone. Every view was
present and checked (14 of 14), ``make handoff`` took 1561 s, and the models
matched the block in setup, hold and clock latency at every compared pin and
corner to 0.1 ps. The largest differences were:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin
     - Check
     - Block (ns)
     - Model (ns)
     - Difference (ns)
   * - ss_100C_1v60
     - ``reg_rdata[29]``
     - output max
     - 8.5070
     - 9.9628
     - +1.4558
   * - tt_025C_1v80
     - ``reg_rdata[29]``
     - output max
     - 4.6928
     - 5.8652
     - +1.1724
   * - ff_n40C_1v95
     - ``reg_rdata[29]``
     - output max
     - 3.1153
     - 4.0938
     - +0.9785

All other output maxima lay within 5 ps of the block and output minima within
0.4 ps. The register behind ``reg_rdata[29]`` also ends scan chain 7, and on
this layout the ECO put one buffer after it that drives both ports, because
sign-off's port check found ``scan_out[7]`` driven by the register itself.
The cause of the later figure in the model was not found. It is later than
the block, so it errs on the safe side of the parent's setup check and
leaves its hold check unchanged.

6. Release 1.1 layout
---------------------

``make handoff-compare handoff-figures`` was run in the fresh clone of commit
34ab87d that built the release 1.1 layout (``make signoff``), alongside its
sign-off run. Every view was present and checked (14 of 14), and the three
targets took 1,913 s together. Setup, hold and clock latency of the models
equal the block's to 0.1 ps at every compared pin and corner. Output maxima
and minima:

.. list-table::
   :header-rows: 1

   * - Corner
     - Output maxima, model minus block (ns)
     - Output minima, model minus block (ns)
     - Values over 5 ps
   * - ss_100C_1v60
     - 0 to +0.0113 (``reg_rdata[10]``)
     - -0.0038 to -0.0001
     - 28 of 492, all ``reg_rdata`` maxima
   * - tt_025C_1v80
     - 0 to +0.0068 (``reg_rdata[14]``)
     - -0.0022 to 0
     - 23 of 492, all ``reg_rdata`` maxima
   * - ff_n40C_1v95
     - 0 to +0.0027
     - -0.0009 to 0
     - none

``reg_rdata[29]`` now reads 6.3836 ns in the model against 6.3729 ns in the
block at ss_100C_1v60 (+10.7 ps), where release 1.0 had +1.4558 ns.

Cause of the 1.0 figure. On release 1.0 the register behind ``reg_rdata[29]``
also ended scan chain 7. Its output net drove the port buffer of
``reg_rdata[29]`` and the pin ``scan_out[7]`` directly, so sign-off's port
check failed on ``scan_out[7]``, and the ECO stage put one buffer after the
register, beside ``scan_out[7]``, that drove both: the path to
``reg_rdata[29]`` then ran through a net whose load included the other
port. A timing model gives each output arc its own load, so the model had to
take a load for ``scan_out[7]`` while timing ``reg_rdata[29]``, and came out
1.46 ns later than the block at zero load. On release 1.1 the tree stage's
repair put a hold cell (``hold45219``) between the register and
``scan_out[7]``, so each port has a driver of its own, the ECO stage buffered
no port, and the model agrees. That the model writer took the other port's
load is inferred from this pair of layouts; the writer was not tested on it
alone. The flow does not yet keep two ports apart by itself: an ECO that
buffers a shared output net would bring the coupling back.

The ``reg_rdata`` maxima at ss_100C_1v60 lie 5 to 11 ps later in the model
than in the block, where release 1.0 kept every output but ``reg_rdata[29]``
within 5 ps. They are on the management clock, whose own root now has three
delay cells where release 1.0 had four; the cause of the larger difference was
not traced. The model errs on the safe side.
