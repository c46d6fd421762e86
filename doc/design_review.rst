.. =============================================================================
.. design_review.rst - Failing cases found in review and their fixes
.. =============================================================================

=============================
Clatskanie-FRER design review
=============================

Each row below is a failing case found by the review of the plan (R1 to R11),
by the review of its fixes (S1 to S3), by later runs and probes (F1 to F3), by the two
reviews of the rules changed after the first full pass (C1 to C14) or by the
review of the rule for several ports under buffer pressure (P1 to P7), with
its severity, the fix and the test or run that covers it. "Not built" marks a
test that does not exist.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With express frames first across all ports, a port of 1536-byte
       preemptable frames waits behind the other ports' express frames, then
       their preemptable frames, then their next express frames. It must
       hold 192 + 192 + 136 = 520 words against 512, so it drops frames at
       full load.
     - serious
     - Round robin over the ports, express first within each port's turn.
       The specification states this reading of the requirement and its
       reason (section 5.2).
     - ``+test=long_wait`` with 1536-, 65- and 129-byte frames on port 0
       behind preempted frames on ports 1 to 3, reporting
       ``dropped_frames_long_wait`` and ``peak_pages_port0`` to ``3``
   * - R2
     - SRAM read data is valid for one cycle. With a two-entry skid buffer
       and a registered ready, ``out_ready`` falling inside a frame loses the
       word whose address the SRAM has already taken, and 8 bytes of the
       frame vanish.
     - serious
     - An 8-entry output FIFO, with a buffer read issued only while its free
       entries exceed the words in flight.
     - ``+test=backpressure`` with ``out_ready`` low in random bursts of 1
       to 20 cycles inside frames and a word-by-word check, and
       ``+test=workload`` for one word per cycle with ``out_ready`` high,
       also on the synthesized and routed netlists (sign-off gate-level
       simulation)
   * - R3
     - A passed frame of 7 words holds the output for 7 cycles and there is
       nowhere to keep the next decided frame. Either the reads of two frames
       mix or decisions slow to one per 7 or 8 cycles, against one per 4.
     - serious
     - A queue of 8 decided frames, in pick order, between the engine and
       the output reader.
     - ``+test=back_to_back``, 16 frames of one stream on two ports, with
       and without one path down, reporting ``rcvy_interval_cycles``
   * - R4
     - The receive FIFO write pointer was cleared only by the chip reset,
       while the flops feeding it were cleared by the link reset. A
       ``link_up`` fall about 1 ns before a write edge leaves the pointer
       half updated (``0111`` to ``0000``), so the core replays up to 15
       entries and commits a frame twice.
     - serious
     - The link reset clears the whole receive domain. The core side takes
       no asynchronous link reset. A link-down synchronizer with an
       asynchronously set first stage stops the lane's reads before the
       three-stage write-pointer synchronizer can show the change, and the
       lane then clears its read pointer.
     - ``+test=clock_stop``, 40 stops and restarts at random points within
       frames in under 50,000 cycles, on the RTL and on both netlists
       (sign-off gate-level simulation), and ``make link-drop-timing``, the
       routed netlist with SDF timing and timing checks at ss_100C_1v60 and
       ff_n40C_1v95 while the ``link_up`` fall of port 0 or 3 steps by 25 ps
       across a write edge, cutting an express frame or the continuation
       fragment of a preemptable frame. No frame was replayed, corrupted or
       lost. Three of the eight runs on the final layout, and one step of
       the run on an earlier layout, failed on finding F1.
   * - R5
     - In shift mode the six clock trees are fed from the ``mgmt_clk`` pin
       and arrive up to about 4 ns apart, so scan port registers on
       different trees fall outside the sign-off window of 3 % of the period
       (1.2 ns) or 500 ps around their mean.
     - serious
     - Every chain begins and ends on management-tree registers near the
       south edge, with a lockup latch wherever a chain changes tree.
     - Sign-off timing in shift mode at both corners, including port skew,
       and the scan shift simulation through every chain
       (``make scan-flush``)
   * - R6
     - The age sweep wrote an expired entry in the cycle in which the next
       slot's frame read the same handle on the other SRAM port. The read
       data is then undefined and the frame can be lost or passed twice.
     - minor
     - The sweep reads in cycle 1 and writes in cycle 3 of a slot, and skips
       the handle of the slot's frame.
     - ``make model`` (pipeline model), the assertion in the SRAM
       wrappers that no address is read and written in one cycle, and
       ``+test=recovery`` with one-cycle ticks and short timeouts that line
       frames up with the sweep
   * - R7
     - A FIFO depth of 12 lies in the accepted range, but its Gray wrap from
       ``1110`` to ``0000`` changes three bits, so the synchronizer can
       capture a pointer that never existed.
     - minor
     - The depth is 4, 8 or 16.
     - Assertion in the receive FIFO that each synchronized pointer moves by
       one Gray step, active in every run at the chosen depth
   * - R8
     - Each step of 8 FIFO entries moves about 6,900 cells (0.12 mm2), so a
       depth chosen after the outline shifts the starting utilization by
       about 1.8 points away from 46 %.
     - minor
     - The depth is chosen by trial synthesis before RTL freeze, and the
       outline is sized from that netlist with every flip-flop at the area
       of its scan twin.
     - Trial synthesis record in the runs folder and the starting
       utilization check of the floorplan check in CI
   * - R9
     - The 512x32 has its read address split over three edges and its write
       clock and selects on a fourth, so a 50 um channel between the two
       macros of a band carries the ports of both and overflows.
     - minor
     - Channels of at least 60 um, and each macro's orientation chosen from
       the pin sides in its LEF.
     - The floorplan check in CI (channels of 60 um) and the global route of
       the layout flow
   * - R10
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no
       cell meets at the slow corner, so repair stops and the electrical
       check fails.
     - minor
     - A run-time copy of the view without the limit for the flow, a
       maximum transition on those pins in the constraints, and the pins
       listed as macro pins in sign-off with that reason.
     - ``signoff run --early`` and the sign-off electrical check
   * - R11
     - The output goal was at most 80 %, which passes a measured 80.0 %
       that the requirement of under 80 % rejects.
     - minor
     - The goal is at most 79.9 %.
     - ``+test=workload``, ``out_busy_pct``
   * - S1
     - A maximum express frame preempts a maximum preemptable frame after
       its first fragment and then waits. With 32 pages of 16 words the port
       needs 12 + 12 pages for the two frames and 10 for the words that
       arrive during the wait, 34 of 32, and with no limit on decided words
       the wait has no useful bound.
     - serious
     - Picks stop while more than 32 decided words are unsent, the buffer
       has 64 pages of 8 words, and the reader frees each page once read.
       The case then needs 62 of 64 pages (specification, section 11.6).
       Runs of 69- to 205-byte frames during the wait needed up to 69 pages
       until a port holding 48 pages took the next turn (section 5.2, row
       C6), which keeps it within 57.
     - ``+test=long_wait``, port 3 holding 184 words of a preempted frame
       behind a maximum express frame, and ``+test=page_waste`` for the
       frames of 69 to 205 bytes, which lost 41 frames before the pressure
       priority and none after it
   * - S2
     - With round robin one frame at a time, a port of minimum frames sends
       one frame per round while 11 arrive behind three maximum frames, so
       its queue grows by 10 per round and its descriptors run out in the
       second round.
     - serious
     - A port keeps its turn for up to 192 output words. The case then holds
       13 of 16 descriptors (section 11.7). Short frames directly behind a
       long frame of their own port needed up to 27 until a port holding 5
       descriptors took the next turn (section 5.2), which keeps them
       within 13.
     - ``+test=long_wait``, port 3 at full rate with 64-byte frames while
       the other ports send preempted 1536-byte frames, and
       ``+test=own_long_frame``, which lost 52 frames before the pressure
       priority and none after it
   * - S3
     - In shift mode, a change of ``link_up`` or ``chip_rst_n`` sets or
       clears the first flops of the link-down and reset synchronizers,
       which are on the chains, and overwrites the scan data.
     - serious
     - The raw set and reset conditions are ORed with ``scan_mode`` before
       the first flop of every ``reset_sync`` and of the link-down
       ``sync_bit``.
     - Scan shift simulation through every chain with ``link_up`` and
       ``chip_rst_n`` low and toggling (``make scan-flush``)
   * - F1
     - A link drop sets the first stage of the lane's link-down
       synchronizer asynchronously, so the second stage is the first flop
       that samples the event, and its output drives the lane's read enable
       directly. One flop resolves a drop, with one core period less the
       lane's logic as resolution time. In the netlist timing run of the
       layout before the core tree change, that stage violated setup in one
       step and its unknown value reached ``out_valid``.
     - serious
     - Two resolving flops follow the set stage, and the write-pointer
       synchronizer has a fourth stage, so the lane still stops reading a
       core cycle before it can see the reset pointer (section 7.3). The
       first resolving flop is exempt from timing checks in the netlist run
       as a synchronizer first stage, and the second is not.
     - ``make link-drop-timing`` on ports 0 and 3, express and preemptable
       frames, at ss_100C_1v60 and ff_n40C_1v95. With one resolving flop
       it failed in three of its eight runs on the layout of 612503e, each
       at the step whose drop fell into that flop's setup window. With two
       it passes all eight (runs record of the link-drop runs). The run now
       covers ports 0 to 3, ports 0 and 2 dropping at the same word of a
       frame, and ports 1 and 3 dropping three words apart
       (``make power-link-drop-timing`` on the power ECO layout).
   * - F2
     - The receive FIFO wrote ``memory[wr_bin]`` while its write flag was
       set. A link drop clears ``wr_bin`` asynchronously, and the front end's
       write flag is another flop on the same reset. With the reset at the
       pointer before a write edge and at the flag after it, a frame's last
       word landed in entry 0 over the word before it, which the lane could
       still read, and the frame was delivered 8 bytes short with no error.
     - serious
     - Release 1.4. The storage takes its write address and full flag from
       flops without a reset (section 7.3), so a drop changes only the
       published pointer. The front end's packing registers have the same
       kind of write but hold nothing that outlives the drop.
     - ``make fix-fifo-drop``: the FIFO alone, the reset 0.2 ns before a
       write edge and the flag 0.3 ns after it, at every pointer value with
       three words unread and with the FIFO full. Release 1.2's FIFO fails
       14 of 16 cases and the mended one passes. ``make
       fix-link-drop-timing`` adds steps at a frame's last FIFO word, at
       each entry and on every port.
   * - F3
     - The age sweep ran only while ``RCVY_TIMEOUT`` was non-zero, and the
       age is taken modulo 4096 ticks. An entry idle for 4096 ticks or more
       with the timeout off looked young once the timeout was turned on, so
       a restarted stream lost frames as rogues for up to about 950 ticks.
     - serious
     - Release 1.4. The sweep runs whatever the timeout, and sets the stamp
       of an entry whose age has reached 2048 ticks back to that age, so the
       age stays below 3072 and never wraps. It skips the slot's handle only
       when that frame passed, since a discard leaves the word it read. The
       decision's logic is as before (section 4.4).
     - ``+test=recovery +after_idle``, which after the recovery checks runs,
       each from a chip reset, handles 200 to 207 idle 4,146 ticks with the
       timeout off and then 16 frames each, and two groups of streams behind
       and ahead of the sweep when the timeout is turned on. On release 1.2
       it discards 64 of the 128 frames as rogues; run alone, the second
       part counts no reset there. The mended RTL passes.
       No run keeps a handle discarded in the sweep's own slot for 2048
       ticks, so the sweep's visit of a discarded frame's entry is not
       covered.
   * - C1
     - Section 2.4 still gave three write-pointer stages against four in
       sections 7.1 and 7.3. Built with three, a pointer captured at edge k
       leaves the synchronizer at k + 2, when the lane may still read, so a
       stale word can end a frame well and the frame is delivered.
     - serious
     - Section 2.4 gives four stages, as the RTL has, and section 7.3 states
       that the third link-down stage drives the read enable without a
       register between.
     - ``make link-drop-timing`` on every port, on ports 0 and 2 at once
       and on ports 1 and 3 at different words of a frame, express and
       preemptable frames, at ss_100C_1v60 and ff_n40C_1v95
   * - C2
     - If the link-down synchronizer and the gate control ran on the gated
       clock, a link return after the gate closed would never be seen. A
       drop shorter than the flush could also end the flush half way.
     - serious
     - Section 7.3 states that the synchronizer, the gate enable and the
       link state machine run on the free core clock, that the flush runs
       to its end once entered, and that the gate opens from the closed
       state on a low third stage, as the RTL does.
     - ``+test=clock_stop`` (40 stops at random points) and
       ``make link-drop-timing``
   * - C3
     - The text passed the turn on at the end of a turn, so a port whose
       frame became eligible just after would be skipped for a round and
       its express frame would wait 800 words, not 608.
     - serious
     - The next turn is chosen at the next pick, as the RTL already did
       (section 5.2).
     - ``+test=long_wait`` and ``+test=page_waste``
   * - C4
     - A bound of one turn on express priority, proposed for the express
       case of section 11.8, let an express frame wait two rounds (1568
       words).
     - serious
     - Not built. Replaced by the buffer-pressure priority of section 5.2,
       under which such an express frame waits 416 words when no other port
       has priority.
     - ``+test=express_wait``
   * - C5
     - With that bound, short frames behind a passed-over long preemptable
       frame needed more than 32 descriptors, so a pool of 32 did not cover
       the case either.
     - serious
     - Not built. The pool stays at 16 (the trial synthesis record gives the
       cost of 24 and 32), and the pressure priority keeps the case within
       15 descriptors.
     - ``+test=express_wait`` and ``+test=own_long_frame``
   * - C6
     - Section 11.8 accepted drops of frames of 69 to 205 bytes at a
       running port in the case of section 11.6, against the requirement
       that running ports lose nothing.
     - serious
     - A port holding 48 pages takes the next turn (section 5.2), and holds
       at most 57 pages in that case. The case of two ports under pressure
       at once is stated as a limit (section 11.8).
     - ``+test=page_waste``, every size from 69 to 92, 133 to 147 and 197
       to 205 bytes
   * - C7
     - The first link-down stage also releases asynchronously when
       ``link_up`` rises, so recovery and removal cannot be met on it.
     - minor
     - Section 7.3 states that the release only starts the rejoin, which
       waits 16 receive clocks, and the sign-off configuration declares it
       as a reset crossing of ``link_up``.
     - Sign-off's crossings check
   * - C8
     - A ``link_up`` pulse shorter than a core period can set and release
       the first stage inside the second stage's setup window and be
       missed by the lane, while it still resets the receive domain.
     - minor
     - A minimum low time of one core period is stated in section 7.3 and
       in the reset and clock-stop note.
     - Not built (integration rule)
   * - C9
     - The unit table gave 16 descriptors while a draft of section 3.2 gave
       32, and several intermediate figures of sections 11.4 to 11.7 were
       off (reader start cycle, 185 against 186 words, the decision latency
       of 5 cycles against the 4-cycle slot).
     - minor
     - The pool stays at 16 and the figures are corrected. The decision
       latency leaves 12 of 19 cycles of margin in section 11.4.
     - ``+test=back_to_back`` and ``+test=workload``
   * - C10
     - Under the first form of the pressure rule, pressure by pages ended
       once a passed-over preemptable frame was read, and an express frame
       held back by it waited about 980 words.
     - serious
     - A turn that starts with a passed-over frame gives its port priority
       at the next turn choice while an express frame is eligible.
     - ``+test=express_wait``
   * - C11
     - With pressure at 6 descriptors, the passed-over case reached 16 of 16
       descriptors, 12 cycles from a drop.
     - serious
     - Pressure starts at 5 descriptors, and the case holds at most 15.
     - ``+test=express_wait`` and ``+test=own_long_frame``
   * - C12
     - Round-robin order restarted after a priority turn, so the port just
       served by priority was followed by the next port after it, and a
       port further on waited 1080 words.
     - minor
     - A round-robin pointer that priority turns do not move.
     - ``+test=back_to_back`` and ``+test=workload``
   * - C13
     - A run of more than 8 discarded copies in one turn lets the 32 unsent
       words run out, and the output is idle for 4 cycles per further
       discard while other ports have eligible frames.
     - minor
     - None. Section 11.4 states it. Discards put no words on the output,
       so the output use of section 11.2 does not rise.
     - ``+test=workload`` (``out_busy_pct``)
   * - C14
     - Pressure starts when the 48th page is taken by the first word of P's
       final fragment, about 20 cycles after F is eligible, not 52, and a
       short frame takes its descriptor at its first word.
     - minor
     - Sections 11.6 and 11.7 are corrected.
     - ``+test=page_waste`` and ``+test=own_long_frame``
   * - P1
     - Two ports in the express-wait case each hold an express frame E of
       160 words that preempted a preemptable frame W of 192 words, with
       64-byte frames behind W at line rate. Each W must follow its own E,
       so with another port's maximum frame decided just before, the last W
       has at least 224 + 160 + 160 + 192 = 736 words ahead of it in any
       order and must be read by about 613 cycles. About 5 frames are lost,
       from E of about 95 words on, while section 11.8 held every set of two
       ports.
     - serious
     - None in the RTL. Section 11.8 lists two or more ports in the
       express-wait case with E of about 95 words or more as a set that no
       rule can hold, with at most 8, 33 and 76 frames for two, three and
       four ports when E has 192 words (by hand). ``RX_DROPS`` in the
       interface lists it.
     - ``+test=own_long_frame +several_ports``, groups
       ``own_long_frame_2ports`` to ``own_long_frame_4ports``, whose pattern
       cuts L with a 192-word express frame; the drop table allows 8, 33 and
       76 frames per episode. ``+test=express_wait +several_ports``, group
       ``express_wait_long_express_2ports``, two ports with E of 160 words
       and about 5 frames allowed at first: it failed on the patched RTL
       with 9 frames lost (5 and 4), because pressure comes only with the
       third short frame after W and a round-robin turn of another port goes
       first. Section 11.8 now counts that turn and allows up to 12, and the
       run passes (runs record of the several-port bench runs, section 8).
   * - P2
     - Two ports in the page-waste case and one in the own-long-frame case
       were listed as held. Any order puts at least 224 + 2 x 192 = 608 words
       ahead of the last key frame, more than F (479 cycles) and L (599
       cycles) survive, and the own-long-frame port runs out of descriptors
       when its L leaves last.
     - serious
     - None in the RTL. Section 11.8 lists the set as dropping up to 3
       frames under any arbitration, and the testbench's drop table allows
       3 per episode on its three ports.
     - ``+test=page_waste +several_ports``, group
       ``page_waste_own_long_frame_3ports``
   * - P3
     - Section 11.5 gave 416 words for an express frame behind a passed-over
       preemptable frame W. When its port comes under pressure only by the
       pick that starts its next round-robin turn, the express frame waits
       for the current turn, the three other ports' turns and W, 192 + 3 x
       192 + 192 = 960 words (about 975 cycles), above the longest wait
       without priority. No frame is lost, because the port holds at most 10
       descriptors.
     - minor
     - None in the RTL. Section 11.5 gives both waits and when each
       applies.
     - No run covers it.
   * - P4
     - It was not stated how long the priority owed after a passed-over
       frame lasts. It lapses when another port with rank or priority takes
       the pick that starts the next turn, because the owed flag belongs to
       the port of the current turn, and the express frame then waits 224 +
       192 + 3 x 192 = 992 words.
     - minor
     - None in the RTL. Section 5.2 states that the priority lasts for one
       turn choice and when it lapses, including a pick that finds no
       eligible frame, after which the current port is the round-robin
       pointer's port. Section 11.5 gives the 992 words.
     - No run covers it.
   * - P5
     - The choice of a ranked port or a port with priority did not say that
       the port needs an eligible frame, which the arbiter requires.
     - minor
     - None in the RTL. Section 5.2 gives priority, and so rank, only to a
       port with an eligible frame.
     - No run covers it.
   * - P6
     - Link loss on a port with rank or priority was not defined for the
       aborted frame's rank, for a frame already being dropped, or for the
       port's complete frames and turn.
     - minor
     - None in the RTL. Section 5.2 states that an aborted frame no longer
       counts as open, so the port stays ranked for about 24 cycles, that
       its pages and descriptor count until the free engine has walked
       them, that a frame being dropped is aborted without a count in
       ``RX_DROPS``, and that complete frames, the turn and the priority
       carry on.
     - ``+test=express_wait +several_ports``, group
       ``express_wait_link_drop_2ports``: the link of a ranked express-wait
       port (7 frames held, a maximum frame open) falls and rises inside
       that frame. The frame is not delivered or counted in ``RX_DROPS``,
       and no frame of either port is lost. A frame being dropped when the
       link falls has no run.
   * - P7
     - Sections 11.6 and 11.8 gave 55 and 56 pages for the page-waste case
       under pressure, and section 11.5 charged one cycle per frame for the
       reader's start, which section 11.2 and the RTL do not have.
     - minor
     - None in the RTL. The budget is 56 pages, 55 at a wait of 250 cycles
       and 56 in the model. Each frame costs at most 1 cycle beyond its
       words, for a stripped R-tag, so the longest waits without priority
       are 612 and 805 cycles, and sections 11.6 to 11.8 follow.
     - ``+test=page_waste`` for the pages (``peak_pages_page_waste_port0``,
       bound 57). No run covers the reader's start cycle.
