.. ============================================================================
.. link_drop_timing.rst - Link drops stepped across a FIFO write
.. ============================================================================

Link drops across a receive FIFO write, with timing
===================================================

A fall of ``link_up[0]`` resets the receive domain of port 0 at once, the
write pointer of its receive FIFO included, while the core side takes no
asynchronous reset. The set of the lane's link-down synchronizer stops the
lane's reads before the three-stage write-pointer synchronizer can show the
reset pointer, and the lane then clears its read pointer. This run drops the
link at offsets stepped across a write edge of ``rx0_clk``, through the
point at which the link reset and the clock reach the write-pointer flops
together, on the routed netlist with SDF timing and timing checks. It was
first run with ``make link-drop-timing`` on the ECO layout of the flow of
commit 2295e69, before the core tree change of commit 612503e, with
sign-off's parasitics of that layout (sections 1 to 5), and then on the
final layout of commit 612503e with the parasitics of the final sign-off run
(section 6). Section 8 gives the run of the same final layout at both
corners, on ports 0 and 3, with express and preemptable frames.

1. Set-up
---------

The table below gives what the run reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Netlist
     - ``build/flow/eco/frer.v``, the routed, scan-stitched netlist of the ECO
       stage, 78,081 cells annotated
   * - SDF
     - Written by ``scripts/write_sdf.tcl`` from ``build/flow/eco/frer.def``
       at ss_100C_1v60, late values, SRAMs from their typical view
   * - Parasitics
     - Sign-off's ss_100C_1v60 SPEF of the same layout (maximum-RC rules)
   * - Timing checks
     - On everywhere, a violation turns the flop to X. Setup, hold,
       recovery and removal are dropped on the 40 synchronizer first stages
       listed in ``scripts/exempt_synchronizers.py``, with the reason for
       each. Checks of the SRAM views only report.
   * - Stimulus
     - 60-byte untagged express frames on port 0 with a good FCS and the
       frame number in the SA. Ports 1 to 3 idle with their links up.
       Lookups miss. ``out_ready`` held at 1.
   * - Each step
     - A whole frame, then a frame cut by the drop at the edge of its third
       FIFO write. ``rx0_clk`` runs two more edges, stops for 320 ns and
       restarts, and the link returns midway between two rising edges. 40
       idle words follow before the next whole frame.

The testbench checks every output word for X, every frame for its length and
bytes, that no frame is delivered twice or out of order, that no cut frame
is delivered and that every whole frame is. At the end it reads
``RX_FRAMES(0)``, ``RX_ERRORS(0)``, ``RX_DROPS(0)`` and ``OUT_FRAMES``. A
frame cut by a link loss is not counted, so the drop count must stay 0.

2. Window
---------

The reset path runs from the pin through the receive reset synchronizer,
whose second stage clears asynchronously, and the receive reset tree. The
table below gives the arrivals at the six write-pointer flops after a fall of
``link_up[0]`` and a rise of ``rx0_clk`` at their pins. The static figures
come from the SDF session without derates, and the simulated ones from the
calibration drop of the run. The offset is the time of the link fall before
the clock edge at which both arrive together.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flops
     - Reset (ns)
     - Clock (ns)
     - Offset, static (ns)
     - Offset, simulated (ns)
   * - ``wr_bin[0]``, ``wr_gray[0..2]``
     - 4.125 to 4.126
     - 1.627 to 1.628
     - -2.498
     - -2.498 to -2.499
   * - ``wr_bin[1]``, ``wr_bin[2]``
     - 4.126
     - 1.635
     - -2.491 to -2.492
     - -2.492

The sweep ran 162 steps of 25 ps from -4.500 to -0.475 ns, 2 ns either side
of that point, and then 29 steps of 1 ps from -2.509 to -2.481 ns, because
the six flops meet their clock within 8 ps of each other and the coarse
steps jumped from none to all six flops clocked first. One step takes 2049 ns,
so the drop moves by 1.025 ns against ``core_clk`` from step to step and
crosses every phase of the core clock many times.

3. Results
----------

The run failed at step 178. The table below compares it with a trial in which
the second stage of the link-down synchronizer was also exempt (section 4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``make link-drop-timing``
     - Trial, second link-down stage exempt
   * - Steps finished
     - 177 of 191
     - 191 of 191
   * - Frames sent, checked at the output
     - 358, 179
     - 385, 193
   * - Duplicate, corrupt or out-of-order frames
     - 0
     - 0
   * - Whole frames missing
     - 0
     - 0
   * - Counters
     - not read
     - ``RX_FRAMES(0)`` 193 of 193, errors 0, drops 0, ``OUT_FRAMES`` 193
   * - Violations before the reset release
     - 13
     - 13
   * - Violations during the drops
     - 2
     - 1
   * - Result
     - FAIL, ``out_valid`` unknown from step 178
     - PASS
   * - Simulator time, whole target
     - 41 s, 114 s
     - 42 s, not run through make

The 13 violations before the reset release are setup checks on data flops
of ports 1 and 2 as their inputs settle from X after time zero. The one
violation in step 1 (-4.500 ns) is a setup check on ``memory[2][69]`` of port
0's FIFO, whose write enable falls with the reset. That entry is behind the
reset write pointer and is written again before it is read, and no X from it
reached the output in any step. The lines of the failing run:

.. code-block:: text

   step 177 offset  -2.495 ns drop  365190.505 ns  clock first at 4 of 6 flops  frame 355 delivered  frame 356 cut  errors 0
   step 178 offset  -2.494 ns drop  367239.506 ns  unfinished
   LINK DROP FAIL: 20 errors in 177 steps
   1  $setup     step 178 (-2.494 ns)   dut.g_port[0].u_ingress_lane.u_link_down_sync.stage[1]$_DFF_PP1_

4. Second stage of the link-down synchronizer
---------------------------------------------

The link drop sets the first stage of ``u_link_down_sync`` asynchronously,
so its output rises at any time against ``core_clk``, and the second stage is
the first flop that samples that edge. In step 178 the first stage rose
0.289 ns before the clock reached the second stage, against a setup limit of
0.390 ns. The second stage turned to X, ``link_down`` and the lane's state
followed, and ``out_valid`` was unknown from the next cycles on. The steps
before it did not hit that window, because the core phase of the drop moves
in steps of 1.025 ns.

In silicon the second stage resolves to 0 or 1 within the cycle. Either
value is safe: seen at this edge or the next, the link loss still reaches the
lane before the write-pointer synchronizer shows the reset pointer, which is
what the trial run shows. For a drop, though, only one flop resolves the
event before ``link_down`` fans out into the lane, with one core period less
the lane's logic as resolution time. The target keeps the setup and hold
checks of that stage, so it fails, and this is listed as a miss. Exempting
the stage with the reason above, or resolving the set through a further
stage, would close it.

5. Bad inputs
-------------

Two copies of the netlist were made under ``build/link_drop/bad/`` and run
through the same target with ``LINK_DROP_NETLIST`` and ``LINK_DROP_DIR``.
The table below gives what was changed and what the check printed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Bad input
     - Result
   * - Output of port 0's ``u_link_down_sync.stage[1]`` tied to 0, so the lane
       never sees a link loss
     - ``RX_DROPS(0) is 384``, ``LINK DROP FAIL: 1 errors in 191 steps``,
       simulator exit 1
   * - Clear of port 0's six write-pointer flops taken from ``chip_rst_n``
       instead of the receive reset
     - ``no plausible arrival at wr_bin[0]`` (and the other five), ``no step
       finished within 20000 ns``, ``LINK DROP FAIL: 7 errors in 0 steps``

The first copy passed all 191 steps while the testbench checked only the
output. With the lane still reading, the reset write pointer is replayed from
the read pointer round to zero, at most 7 words of a 4-word FIFO. With the
60-byte minimum no replay can complete a whole frame, so the replays were
dropped for their size and never reached the output. The counter reads were
added for that reason. In the second copy the write pointer is never cleared,
so the lane waits for it to read zero and port 0 does not return.

6. Final layout
---------------

On the final layout the reset and the clock reach the write-pointer flops
together at an offset of -2.466 to -2.467 ns, so the window moved by 25 ps.
The run passed every step. No drop fell into the setup window of the second
link-down stage this time, because the core phase of the drops differs from
the first layout's. The hazard of section 4 is still there, and it stays
listed as open.

.. code-block:: text

   window -4.475 to -0.450 ns from the rx0_clk edge, 162 steps of 25 ps
   fine window -2.478 to -2.455 ns, 24 steps of 1 ps
   counters: RX_FRAMES(0) 188 of 188, RX_ERRORS(0) 0, RX_DROPS(0) 0, OUT_FRAMES 188 of 188
   link drop: 186 steps, 375 frames sent, 188 frames checked at the output, 0 errors
   LINK DROP PASS
   link-drop-timing: simulator exit 0 after 47 s
   timing-check violations: 25
         22  start-up, before the reset release
          2  step 1 (-4.475 ns)
          1  step 2 (-4.450 ns)

The 22 start-up violations are setup checks on flops of ports 1 to 3, the
output arbiter and one SRAM as their inputs settle from X. In steps 1 and 2
they are on a FIFO data entry of port 0 behind the reset write pointer, as in
the first run, and on a front-end flop of port 0 that the link reset then
holds cleared.

7. Unchecked
------------

Only ss_100C_1v60 was run. The fast corner, the ECO netlist with the
placement estimate, and the netlist before the ECO were not. Frames are
express, 60 bytes long and untagged, so preemptable frames, a drop inside
one of their fragments and recovery of tagged frames are not exercised here.
Only port 0 drops its link. The rise of ``link_up[0]`` and the chip reset
release are placed clear of the clock edges, so the recovery and removal
checks of the second reset stages were not exercised. The 238 SDF
interconnect entries that the simulator left unresolved all lead to antenna
diodes, which the netlist leaves out. The counters are read only at the end,
and only in runs that finish all steps.

8. Both corners, ports 0 and 3, both frame kinds
------------------------------------------------

8.1 Set-up
~~~~~~~~~~

The check now runs every combination of two corners, two ports and two frame
kinds, eight runs in all, and fails if any of them fails or cannot run. The
layout is still the final ECO layout of commit 612503e, and the run was made
with ``make link-drop-timing`` from commit c15c916. The table below gives the
two corners.

.. list-table::
   :header-rows: 1
   :widths: 20 28 28 24

   * - Corner
     - Cell library
     - Parasitics
     - SDF values read
   * - ss_100C_1v60
     - ss_100C_1v60
     - Sign-off's ss_100C_1v60 SPEF
     - max
   * - ff_n40C_1v95
     - ff_n40C_1v95
     - Sign-off's ff_n40C_1v95 SPEF
     - min

The SRAMs are timed from their typical view at both corners. Each SDF is
written once and shared by the four runs of its corner. The dropped port
(``+port``) gets the frames and the stopping clock, and the other three ports
stay idle with their links up and their clocks running. The frame kind
(``+kind``) sets what each step sends, as below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - Frame
     - Drop
   * - express
     - 60 stored bytes in one mPacket with SMD-E
     - At the edge of the third FIFO write of the cut frame
   * - preemptable
     - 120 stored bytes, a start fragment of 60 bytes with its mCRC and a
       continuation fragment of 60 bytes with the FCS
     - At the edge of the third FIFO write of the continuation fragment,
       with about five writes of it still to come

The step before each drop sends a whole frame of the same kind. Besides the
frame output, the testbench now fails on an unknown ``lkup_valid``, on
unknown lookup fields while it is asserted, and on an unknown ``reg_ack`` or
register data while it is asserted. The counters are read at the dropped
port's offsets.

8.2 Window
~~~~~~~~~~

The table below gives, for each corner and port, the offset of the link fall
before the receive clock edge at which the reset and the clock reach the
write-pointer flops together. The static figures come from the SDF session
at the delay side that the simulator reads, and the simulated ones from the
calibration drop. They agree within 3 ps, so the SDF carries no derates.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 22 26

   * - Corner
     - Port
     - Offset, static (ns)
     - Offset, simulated (ns)
     - Steps, 25 ps and 1 ps
   * - ss_100C_1v60
     - 0
     - -2.466 to -2.467
     - -2.466 to -2.467
     - 162 and 24
   * - ss_100C_1v60
     - 3
     - -3.975 to -4.142
     - -3.978 to -4.145
     - 168 and 188
   * - ff_n40C_1v95
     - 0
     - -0.724
     - -0.721 to -0.722
     - 162 and 23
   * - ff_n40C_1v95
     - 3
     - -1.307 to -1.335
     - -1.307 to -1.335
     - 163 and 51

At port 3 the reset reaches ``wr_bin[1]`` 167 ps after the other five flops
at ss_100C_1v60 and 28 ps after them at ff_n40C_1v95, so its fine window is
wider. A step of express frames takes 2049.025 ns and one of preemptable
frames 3361.025 ns, so from step to step the drop moves by 1.025 ns or
7.425 ns against ``core_clk``.

8.3 Results
~~~~~~~~~~~

The target failed, with 5 runs passed and 3 failed. The table below gives
each run.

.. list-table::
   :header-rows: 1
   :widths: 20 8 13 10 15 16 18

   * - Corner
     - Port
     - Kind
     - Steps
     - Frames sent, checked
     - Violations, start-up and steps
     - Result
   * - ss_100C_1v60
     - 0
     - express
     - 186 of 186
     - 375, 188
     - 22, 3
     - PASS
   * - ss_100C_1v60
     - 0
     - preemptable
     - 43 of 186
     - 90, 45
     - 22, 5
     - FAIL at step 44
   * - ss_100C_1v60
     - 3
     - express
     - 92 of 356
     - 188, 91
     - 32, 15
     - FAIL from step 91
   * - ss_100C_1v60
     - 3
     - preemptable
     - 88 of 356
     - 180, 90
     - 33, 19
     - FAIL at step 89
   * - ff_n40C_1v95
     - 0
     - express
     - 185 of 185
     - 373, 187
     - 0, 95
     - PASS
   * - ff_n40C_1v95
     - 0
     - preemptable
     - 185 of 185
     - 373, 187
     - 0, 76
     - PASS
   * - ff_n40C_1v95
     - 3
     - express
     - 214 of 214
     - 431, 216
     - 0, 155
     - PASS
   * - ff_n40C_1v95
     - 3
     - preemptable
     - 214 of 214
     - 431, 216
     - 0, 139
     - PASS

The start-up figures of port 3 at ss_100C_1v60 include 10 and 11 violations
of the calibration drop. In every run that passed, the counters matched,
for example at ff_n40C_1v95 on port 3:

.. code-block:: text

   counters: RX_FRAMES(3) 216 of 216, RX_ERRORS(3) 0, RX_DROPS(3) 0, OUT_FRAMES 216 of 216
   link drop: port 3, preemptable frames, 214 of 214 steps, 431 frames sent, 216 frames checked at the output, 0 unknown outputs, 0 errors
   LINK DROP PASS

No run found a replayed, corrupt, out-of-order or lost frame before its
first unknown output. Each failing run ended at the error limit of 20, so
its later steps and its counter reads were not run.

8.4 Failures
~~~~~~~~~~~~

All three failures are finding F1 of the Clatskanie-FRER design review, now
on the final layout. In each, the only violation of the failing step is a
setup check on stage[1] of the dropped port's ``u_link_down_sync``, the only
flop that resolves the link-down set. The table below gives the three steps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 18 34

   * - Run
     - Step, offset (ns)
     - Setup limit, seen (ns)
     - Flop
     - Unknown at the output
   * - ss_100C_1v60, port 0, preemptable
     - 44, -3.400
     - 0.381, 0.360
     - ``g_port[0]`` stage[1], ``sdfstp_2``
     - ``lkup_valid``, 447 ns after the drop
   * - ss_100C_1v60, port 3, express
     - 89, -3.950
     - 0.344, 0.326
     - ``g_port[3]`` stage[1], ``sdfstp_1``
     - ``out_data`` of the whole frames 183 and 185, in steps 91 and 92,
       while steps 89 and 90 still finished clean
   * - ss_100C_1v60, port 3, preemptable
     - 89, -3.950
     - 0.344, 0.326
     - ``g_port[3]`` stage[1], ``sdfstp_1``
     - ``lkup_valid`` and ``lkup_port``, 448 ns after the drop

The lines of the port 3 preemptable run follow. The testbench reported
``unknown lookup request: valid x port xx`` 20 times before it stopped.

.. code-block:: text

   step  88 offset  -3.975 ns drop  299596.025 ns  clock first at 6 of 6 flops  frame 177 delivered  frame 178 cut  errors 0
   step  89 offset  -3.950 ns drop  302957.050 ns  unfinished
   link drop: port 3, preemptable frames, 88 of 356 steps, 180 frames sent, 90 frames checked at the output, 20 unknown outputs, 20 errors
   LINK DROP FAIL: 20 errors in 88 steps
   1  $setup     step 89 (-3.950 ns)   dut.g_port[3].u_ingress_lane.u_link_down_sync.stage[1]$_DFF_PP1_

No drop at ff_n40C_1v95 fell into that setup window. The two port 3 runs
fail at the same step because both drops of step 89 fall at the same phase
of ``core_clk``. As in section 4, the stage would resolve to 0 or 1 in
silicon, and either value keeps the lane ahead of the write-pointer
synchronizer. To show that the rest of each sweep holds, the three failing
runs were repeated on a copy of the ss_100C_1v60 SDF without the setup and
hold checks of the four stage[1] flops. The table below gives that trial,
which is not part of the target.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 36

   * - Run, stage[1] exempt
     - Steps
     - Frames checked
     - Counters
   * - ss_100C_1v60, port 0, preemptable
     - 186 of 186
     - 188
     - ``RX_FRAMES(0)`` 188 of 188, errors 0, drops 0
   * - ss_100C_1v60, port 3, express
     - 356 of 356
     - 358
     - ``RX_FRAMES(3)`` 358 of 358, errors 0, drops 0
   * - ss_100C_1v60, port 3, preemptable
     - 356 of 356
     - 358
     - ``RX_FRAMES(3)`` 358 of 358, errors 0, drops 0

All three passed. F1 stays open. With the three-stage link-down synchronizer
and the four-stage write-pointer synchronizer, stage[1] becomes exempt and
stage[2] keeps every check (section 8.6), and the target is expected to pass
at these steps once the netlist holds that change. That was not run here.

8.5 Violations in the receive domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every other violation during the steps is a setup check on a flop of the
dropped port's receive domain that has no reset of its own: FIFO entries
(``memory``), the check-word delay (``hold``), the CRC and packing
registers of the frame's class (``crc_e``, ``crc_p``, ``pack_e``,
``pack_p``), ``cmd_two``, ``cmd_bad`` and one ``fifo_word`` bit. They fire
in steps that drop the link 0.6 to 2.1 ns ahead of the write-pointer window,
where the reset changes their inputs just before a clock edge, and most of
them at ff_n40C_1v95. Each of these flops is written again before it is read
after the link returns, and no unknown reached an output in any of these
steps. The flops counted at ff_n40C_1v95 on port 3 with express frames:

.. code-block:: text

   106 $setup dut.g_port[3].u_rx_fifo.memory[*][*]
    22 $setup dut.g_port[3].u_rx_frontend.crc_e[*]
    19 $setup dut.g_port[3].u_rx_frontend.hold[*]
     7 $setup dut.g_port[3].u_rx_frontend.pack_e[*][*]
     1 $setup dut.g_port[3].u_rx_frontend.cmd_two

The 22 start-up violations at ss_100C_1v60 are those of section 6.

8.6 Synchronizer exemption
~~~~~~~~~~~~~~~~~~~~~~~~~~

The exemption script now reads the stage depths from the SDF. It requires
the link-down synchronizer to have 2 or 3 stages, the same in all four
lanes, and every write-pointer synchronizer bit of a lane to have one stage
more. It exempts stage[1] of a link-down synchronizer only where that
synchronizer also has a stage[2], and then drops only its setup and hold
checks, because its reset is the synchronized core reset. Otherwise it
fails with a message. The current netlist gives:

.. code-block:: text

   ok      0 of   0  g_port\[\d\]\.u_ingress_lane\.u_link_down_sync\.stage\[1\]  (link-down set, only resolving flop, drives the lane, checks kept)
   link-down stages by port: 0: 2, 1: 2, 2: 2, 3: 2
   exempt_synchronizers: 40 flops, 560 checks dropped

No netlist of the three-stage RTL existed for this run. Copies of the
ss_100C_1v60 SDF were made with the stage[1] blocks of the link-down
synchronizers repeated as stage[2], and the stage[2] blocks of the
write-pointer synchronizers repeated as stage[3], to stand in for it. The
table below gives the copies and what the script printed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - SDF copy
     - Result
   * - Three link-down stages and four write-pointer stages in all lanes
     - ``4 of 4`` stage[1] exempt, ``44 flops, 608 checks dropped``, the
       stage[2] flops with all checks, exit 0
   * - Three link-down stages in ports 0 to 2 only
     - ``link-down stages differ between ports: {0: 3, 1: 3, 2: 3, 3: 2}``,
       ``FAIL, synchronizer stages not found as expected``, exit 1
   * - Three link-down stages with three write-pointer stages
     - ``port 0: write-pointer bit 0 stages [0, 1, 2], 4 expected with 3
       link-down stages`` and the same for the other 11 bits, ``FAIL``,
       exit 1

A run of the target while sign-off's parasitics were absent printed
``FAIL, no SDF`` for each of the eight runs and ended with
``link-drop-timing: 0 passed, 8 failed``, exit 2.

8.7 Run time
~~~~~~~~~~~~

The simulator ran with 4 threads and one run at a time. The table below
gives the time of each part of the target.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - ss_100C_1v60 (s)
     - ff_n40C_1v95 (s)
   * - SDF and exemption
     - 79
     - 81
   * - Port 0, express
     - 37
     - 33
   * - Port 0, preemptable
     - 14
     - 56
   * - Port 3, express
     - 27
     - 55
   * - Port 3, preemptable
     - 34
     - 93

The whole target took 518 s. The three failing runs stopped early. The trial
of section 8.4 ran all their steps in 83, 71 and 144 s with 2 threads each,
so a target in which every run passes is estimated at about 12 minutes.

8.8 Unchecked
~~~~~~~~~~~~~

The points below were not checked or are weak in this run.

* The phase of the drop against ``core_clk`` is not chosen. Whether a drop
  falls into the setup window of the link-down stage[1] depends on the step
  length, so F1 was found in 3 of 4 runs at ss_100C_1v60 and in none at
  ff_n40C_1v95 by chance.
* A failing run stops at 20 errors, so at ss_100C_1v60 the port 3 fine
  window, where ``wr_bin[1]`` is reset 167 ps after the other pointer flops,
  was covered only by the trial with stage[1] exempt.
* Only ports 0 and 3 were dropped, one at a time, with the other ports idle.
  Ports 1 and 2 and traffic on the other ports during a drop were not run.
* The preemptable frame is cut only inside its continuation fragment. A cut
  inside the start fragment, in the preamble or SMD, in the check word or
  between fragments, and an express frame between the fragments were not
  run. Each kind uses one frame length.
* The SRAMs are timed from their typical view at both corners, and their
  timing checks only report.
* The three-stage exemption was tried on edited SDF copies, not on a
  netlist of the three-stage RTL.
* ``scan_out`` is not checked for unknowns.
* The receive-domain violations of section 8.5 are judged harmless only
  from the outputs and counters, not by tracing each X.
* The link return and the chip reset release are still placed clear of the
  clock edges (section 7), and the 221 unresolved SDF interconnect entries
  still lead to antenna diodes.

9. Release layout, three-stage link-down synchronizer
-----------------------------------------------------

The RTL of the closure work gives the lane's link-down synchronizer two
resolving stages after the set stage and the write-pointer synchronizer a
fourth stage (design review F1). ``make link-drop-timing`` ran inside
``make signoff`` on the layout of commit 6b254fd, built in a fresh clone,
with the parasitics of that run's sign-off. The exemption script found three
link-down stages on every port and four write-pointer stages on every bit,
and exempted stage[1] of each link-down synchronizer with the 40 other first
stages (44 flops, 608 timing checks). Stage[2] kept every check. The table
gives the runs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Kind
     - Steps passed
     - Frames checked
     - Violations
     - Time (s)
   * - ss_100C_1v60
     - 0
     - express
     - 744 of 744
     - 746
     - 23
     - 187
   * - ss_100C_1v60
     - 0
     - preemptable
     - 744 of 744
     - 746
     - 12
     - 346
   * - ss_100C_1v60
     - 3
     - express
     - 187 of 187
     - 189
     - 1
     - 54
   * - ss_100C_1v60
     - 3
     - preemptable
     - 187 of 187
     - 189
     - 0
     - 82
   * - ff_n40C_1v95
     - 0
     - express
     - 381 of 381
     - 383
     - 86
     - 75
   * - ff_n40C_1v95
     - 0
     - preemptable
     - 381 of 381
     - 383
     - 100
     - 129
   * - ff_n40C_1v95
     - 3
     - express
     - 187 of 187
     - 189
     - 85
     - 37
   * - ff_n40C_1v95
     - 3
     - preemptable
     - 187 of 187
     - 189
     - 84
     - 72

All eight runs passed (``link-drop-timing: 8 passed, 0 failed``), with no
unknown output, no replayed, corrupted or lost frame, and counters that
matched. The target took 1131 s while a sign-off run shared the machine. The
step count follows the window that the SDF gives each layout, which is why
port 0 at ss_100C_1v60 has four times the steps of the earlier layout. A
layout of the same RTL with the previous core tree also passed all eight runs
(185 to 210 steps each, 625 s). The points of section 8.8 stand, apart from
the exemption, which has now run on a netlist of the three-stage RTL.

10. Every port and a pair of ports, release 1.2 layout
------------------------------------------------------

The check now drops each of the four ports alone, at both corners and with
both frame kinds, and then ports 0 and 2 together, 20 runs in all. It ran
with ``make link-drop-timing`` on the release 1.2 layout (the ECO layout of
commit 3ce169d, read from that release's build) with the parasitics of the
release sign-off, using the testbench and make file of this change. The
SDF report of ``scripts/write_sdf.tcl`` now lists every port that the runs
drop, the single ports and those of the pairs, and it found the six
write-pointer flops and both arrivals on all four ports at both corners.

10.1 Two ports at once
~~~~~~~~~~~~~~~~~~~~~~

The testbench takes ``+port2=N``. The second port runs on the receive clock
of the first and gets the same frames, numbered from 32768 in the SA. Its
write-pointer flops are calibrated with the first port's. The table below
gives the make variables.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Variable
     - Default
     - Use
   * - ``LINK_DROP_PORTS``
     - ``0 1 2 3``
     - Ports dropped alone
   * - ``LINK_DROP_PAIRS``
     - ``0:2``
     - Pairs of ports dropped together, run after the single ports
   * - ``LINK_DROP_PAIR_KINDS``
     - ``LINK_DROP_KINDS``
     - Frame kinds of the pair runs
   * - ``LINK_DROP_PORT2``
     - empty
     - Second port of one ``link-drop-run``

The two links fall at the same write edge, and the second falls earlier or
later than the first by the difference of the two ports' centres (the offset
at which reset and clock reach the pointer together), cut to whole ps. In
every step both write pointers therefore race their reset at the same write
edge, and 499 steps at ss_100C_1v60 and 167 at ff_n40C_1v95 left both
pointers partly written. The links fall 1.964 ns apart at
ss_100C_1v60 and 0.688 ns apart at ff_n40C_1v95, a small part of the 12.8 ns
core period, so most drops should reach both link-down synchronizers in the
same core cycle. Both lanes then flush, wait for their open lookup requests
and clear their read pointers together, through the shared lookup port and
output arbiter. This was judged the harder case. A fall at exactly the same
instant puts only one pointer into its race in any step, because the two
centres lie 0.7 to 2.0 ns apart. A second drop some cycles later lets the
first lane finish its flush alone.

Both frame kinds ran for the pair, and the four pair runs took 1101 s of the
target's 3185 s.
Express frames move the drop by 1.025 ns against ``core_clk`` per step.
Preemptable frames cut a frame whose start fragment is already stored.

Without ``+port2`` the testbench behaves as before. The logs and timing-check
reports of the eight runs on ports 0 and 3 are identical to those of the
release run on the same layout.

10.2 Window
~~~~~~~~~~~

The table below gives, for each corner and port, the offsets at which reset
and clock reach the write-pointer flops together. The static figures come
from the SDF session, the simulated ones from the calibration drop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 22 22 26

   * - Corner
     - Port
     - Offset, static (ns)
     - Offset, simulated (ns)
     - Steps, 25 ps and 1 ps
   * - ss_100C_1v60
     - 0
     - -2.273 to -2.813
     - -2.271 to -2.812
     - 184 and 564
   * - ss_100C_1v60
     - 1
     - -2.905 to -2.960
     - -2.904 to -2.959
     - 164 and 78
   * - ss_100C_1v60
     - 2
     - -4.267 to -4.746
     - -4.266 to -4.746
     - 181 and 502
   * - ss_100C_1v60
     - 3
     - -2.836 to -3.028
     - -2.837 to -3.029
     - 170 and 214
   * - ff_n40C_1v95
     - 0
     - -0.687 to -0.874
     - -0.683 to -0.870
     - 169 and 210
   * - ff_n40C_1v95
     - 1
     - -0.917 to -0.940
     - -0.916 to -0.939
     - 163 and 46
   * - ff_n40C_1v95
     - 2
     - -1.386 to -1.543
     - -1.385 to -1.545
     - 168 and 182
   * - ff_n40C_1v95
     - 3
     - -0.904 to -0.971
     - -0.901 to -0.968
     - 164 and 89

Port 2's reset path is the longest, and its ``wr_bin[1]`` is reset 470 ps
after its other pointer flops at ss_100C_1v60. The pair runs step the
offset of port 0's link, with port 2's window moved by the shift, so they
have port 0's steps: 184 and 564 at ss_100C_1v60, 169 and 210 at
ff_n40C_1v95.

10.3 Results
~~~~~~~~~~~~

All 20 runs passed (``link-drop-timing: 20 passed, 0 failed``). The table
below gives each run.

.. list-table::
   :header-rows: 1
   :widths: 17 10 13 8 10 10 18 10

   * - Corner
     - Ports
     - Kind
     - Result
     - Steps
     - Frames checked
     - Violations, start-up and later
     - Time (s)
   * - ss_100C_1v60
     - 0
     - express
     - PASS
     - 748
     - 750
     - 40, 14
     - 202
   * - ss_100C_1v60
     - 0
     - preemptable
     - PASS
     - 748
     - 750
     - 40, 2
     - 251
   * - ss_100C_1v60
     - 1
     - express
     - PASS
     - 242
     - 244
     - 40, 13
     - 50
   * - ss_100C_1v60
     - 1
     - preemptable
     - PASS
     - 242
     - 244
     - 40, 13
     - 81
   * - ss_100C_1v60
     - 2
     - express
     - PASS
     - 683
     - 685
     - 40, 55
     - 115
   * - ss_100C_1v60
     - 2
     - preemptable
     - PASS
     - 683
     - 685
     - 40, 97
     - 215
   * - ss_100C_1v60
     - 3
     - express
     - PASS
     - 384
     - 386
     - 40, 30
     - 77
   * - ss_100C_1v60
     - 3
     - preemptable
     - PASS
     - 384
     - 386
     - 40, 15
     - 156
   * - ff_n40C_1v95
     - 0
     - express
     - PASS
     - 379
     - 381
     - 0, 82
     - 103
   * - ff_n40C_1v95
     - 0
     - preemptable
     - PASS
     - 379
     - 381
     - 0, 80
     - 120
   * - ff_n40C_1v95
     - 1
     - express
     - PASS
     - 209
     - 211
     - 0, 95
     - 47
   * - ff_n40C_1v95
     - 1
     - preemptable
     - PASS
     - 209
     - 211
     - 0, 66
     - 69
   * - ff_n40C_1v95
     - 2
     - express
     - PASS
     - 350
     - 352
     - 0, 164
     - 85
   * - ff_n40C_1v95
     - 2
     - preemptable
     - PASS
     - 350
     - 352
     - 0, 165
     - 141
   * - ff_n40C_1v95
     - 3
     - express
     - PASS
     - 253
     - 255
     - 0, 136
     - 61
   * - ff_n40C_1v95
     - 3
     - preemptable
     - PASS
     - 253
     - 255
     - 0, 169
     - 129
   * - ss_100C_1v60
     - 0 and 2
     - express
     - PASS
     - 748
     - 1500
     - 40, 70
     - 226
   * - ss_100C_1v60
     - 0 and 2
     - preemptable
     - PASS
     - 748
     - 1500
     - 40, 96
     - 501
   * - ff_n40C_1v95
     - 0 and 2
     - express
     - PASS
     - 379
     - 762
     - 0, 247
     - 146
   * - ff_n40C_1v95
     - 0 and 2
     - preemptable
     - PASS
     - 379
     - 762
     - 0, 238
     - 228

Every step of every run finished, with no unknown output and no replayed,
corrupted, reordered or lost frame, and the counters of each dropped port
matched. The lines of the pair run with preemptable frames at ss_100C_1v60:

.. code-block:: text

   port 2 link falls -1.964 ns from port 0 link
   step 400 offset  -2.608 ns drop 1348227.428 ns  clock first at 5 and 1 of 6 flops  frames 801 and 33569 delivered  frames 802 and 33570 cut  errors 0
   counters: RX_FRAMES(0) 750 of 750, RX_ERRORS(0) 0, RX_DROPS(0) 0, OUT_FRAMES 1500 of 1500
   counters: RX_FRAMES(2) 750 of 750, RX_ERRORS(2) 0, RX_DROPS(2) 0, OUT_FRAMES 1500 of 1500
   link drop: ports 0 and 2, preemptable frames, 748 of 748 steps, 2998 frames sent, 1500 frames checked at the output, 0 unknown outputs, 0 errors
   LINK DROP PASS

The later violations include those of the calibration drop. All of them are
setup checks on receive-domain flops of the dropped ports without a reset
of their own, as in section 8.5, with two exceptions. In steps 137 and 138
of both ss_100C_1v60 runs that drop port 0 alone, and of both pair runs at
that corner, ``scan_lockup_6_2`` fails its setup check. It is a scan
lock-up latch whose input is stage2 of port 0's receive reset synchronizer
and whose output only feeds the scan chain. The release run shows the same
two violations.

The target took 3185 s, or 53 minutes, with the simulator on 4 threads and
one run at a time, while other jobs shared the machine. The two SDF steps
took 153 s, the 16 single-port runs 1902 s and the four pair runs 1101 s.

10.4 Bad inputs
~~~~~~~~~~~~~~~

Two copies of the release netlist were run as the pair of ports 0 and 2 at
ff_n40C_1v95 with express frames, on the SDF of the passing run. The table
below gives what was changed and what the check printed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Bad input
     - Result
   * - Output of port 2's ``u_link_down_sync.stage[2]`` left open and its
       net tied to 0, so port 2's lane never sees a link loss
     - ``unknown lookup request: valid 1 port 10`` in step 32, then
       ``valid x port x0``, ``LINK DROP FAIL: 20 errors in 37 steps``, make
       exit 2
   * - Clear of port 2's six write-pointer flops taken from ``chip_rst_n``
       instead of the receive reset
     - ``no plausible arrival at port 2 wr_bin[0]`` and the other five,
       ``port 2 last wrote at the edge of 2456.000 ns, port 0 at 4505.000
       ns``, ``no step finished within 20000 ns``, ``LINK DROP FAIL: 8
       errors in 0 steps``, make exit 2

Port 0's calibration was normal in both copies. The second copy fails the
two checks that the pair adds, the calibration of the second port's pointer
and the common write edge of the two ports. A run given a netlist path that
did not exist printed ``FAIL, no summary, unknown violations`` and exit 2.
The target, run at ff_n40C_1v95 on port 1 and the pair with a SPEF path
that did not exist, printed ``FAIL, no SDF`` for both runs and ended with
``link-drop-timing: 0 passed, 2 failed``, exit 2.

10.5 Commands
~~~~~~~~~~~~~

The target ran from the project folder with its own build folder. ``make -n``
with the same arguments shows writes only under that folder, and reads of
the release build and of the SRAM views under ``build/flow/lib``.

.. code-block:: text

   make link-drop-timing BUILD=/var/cache/frer-linkdrop \
     LINK_DROP_DIR=/var/cache/frer-linkdrop/link_drop \
     LINK_DROP_DEF=/var/cache/frer-rel2/functional_eco/layout/frer.def \
     LINK_DROP_NETLIST=/var/cache/frer-rel2/functional_eco/layout/frer.v \
     LINK_DROP_SPEF='/var/cache/frer-rel2/signoff/frer_eco/parasitics/$(LINK_DROP_CORNER).spef'

Each bad netlist ran with the same arguments, except for the following,
after the ff_n40C_1v95 SDF was linked into ``bad/ff_n40C_1v95``.

.. code-block:: text

   make link-drop-run ... LINK_DROP_DIR=/var/cache/frer-linkdrop/bad \
     LINK_DROP_NETLIST=/var/cache/frer-linkdrop/bad/frer_link_down2_low.v \
     LINK_DROP_CORNER=ff_n40C_1v95 LINK_DROP_PORT=0 LINK_DROP_PORT2=2 LINK_DROP_KIND=express

The second copy is ``bad/frer_pointer2_chip_reset.v``.

10.6 Unchecked
~~~~~~~~~~~~~~

The points below were not checked or are weak in this run.

* Only the pair of ports 0 and 2 ran. Other pairs, three or four ports at
  once, and traffic on the ports that keep their links were not run.
* The two ports of a pair share one receive clock, so receive clocks of
  different phase or frequency, and a second drop one or more cycles after
  the first, were not run.
* Whether both link-down synchronizers set in the same core cycle was
  estimated from the gap between the two link falls and not traced step by
  step.
* The 214 SDF interconnect entries that the simulator left unresolved were
  not traced on this layout.
* The points of section 8.8 on the core phase of the drops, the SRAM views,
  ``scan_out``, the frame lengths and cut positions, and the link return and
  reset release still apply.
* With all four ports and the pair, ``make link-drop-timing`` and the
  sign-off target that calls it take about 35 minutes longer than with
  ports 0 and 3.
