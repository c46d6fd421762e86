.. ============================================================================
.. pressure_bench.rst - Bench runs of several ports under buffer pressure
.. ============================================================================

Bench runs of several ports under buffer pressure
=================================================

The three budget runs of the testbench take the plusarg ``+several_ports``.
With it, each run first makes its single-port episodes and report as before,
then drives its case on two, three and four ports under pressure at once and
in one mix with another case, at full line rate. The bench change is
``eco/frer_tb.patch`` and the run list ``eco/frer_design.patch``. All figures
below are from ``make sim`` with the patched testbench on the frozen RTL of
commit 9ce0b00f9dd3c8de61908a8459d395d77b81040f.

1. Run lines
------------

The run list keeps twelve lines. The three budget lines carry the new
plusarg and hold the groups below, in the order given. A group is one case
on a set of ports, and its episodes follow each other on the lines as in the
single-port runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run line
     - Groups after the single-port episodes
   * - ``+test=page_waste +several_ports``
     - ``page_waste`` on 2, 3 and 4 ports, and ``page_waste_own_long_frame``
       on 3 ports
   * - ``+test=own_long_frame +several_ports``
     - ``own_long_frame`` on 2, 3 and 4 ports,
       ``own_long_frame_express_wait`` on 4 ports, then
       ``long_frame_page_waste``, ``page_waste_long_frame_express_wait`` and
       ``long_frame_express_wait`` on 3 ports (section 8)
   * - ``+test=express_wait +several_ports``
     - ``express_wait`` on 2, 3 and 4 ports,
       ``express_wait_page_waste`` on 3 ports, then
       ``page_waste_express_wait`` on 3 ports,
       ``express_wait_long_express`` and ``express_wait_link_drop`` on 2
       ports, and the tie at equal headroom (section 8)

Without the plusarg the three runs are unchanged. The twelve former run
lines gave the same log on the patched and the frozen testbench, apart from
the simulator's time report, and all end with BENCH PASS.

2. Patterns
-----------

A pressured port builds its case as in the single-port run, with the frame
that opens the case ending at line word 1680 of the episode (a line word is
2 bytes, 16 ns or 1.25 core cycles):

* page waste: first fragment of P (1472 bytes), maximum express frame F,
  then express frames of one size for 560 line words while P is open, then
  P's final fragment,
* own long frame: maximum express frame M inside the long preemptable frame
  L, then 64-byte preemptable frames for 1800 line words,
* express wait: maximum preemptable frame W, then a 64-byte express frame
  after every two preemptable frames of one size for 2400 line words.

The other ports are loaded with maximum frames. One frame, the current
turn, is picked just before the pressured ports' frames become eligible, so
that every pressured port comes under pressure by the choice after that
turn. In the page waste and own long frame groups the current turn is a
maximum frame of port 1. It ends 30 line words ahead, behind E3 of port 3
(146 or 150 line words ahead) as in ``page_waste``, when port 3 is free, and
16 line words ahead otherwise. In the express wait groups the free ports
complete an express frame with its preempted frame as in ``express_wait``,
and port 3's express frame is the current turn. When the port of the current
turn is under pressure itself, all four ports end their cases together and
the first key frame to leave is the current turn. The groups are listed in
the table below.

.. list-table::
   :header-rows: 1
   :widths: 32 30 16 22

   * - Group
     - Pressured ports
     - Current turn
     - Sizes (bytes)
   * - ``page_waste_2ports``
     - 0, 2
     - port 1
     - 69, 133, 197
   * - ``page_waste_3ports``
     - 0, 2, 3
     - port 1
     - 69, 133, 197
   * - ``page_waste_4ports``
     - 0 to 3
     - first F
     - 69, 133, 197
   * - ``page_waste_own_long_frame_3ports``
     - 0, 2 page waste, 3 own long frame
     - port 1
     - 69, 133
   * - ``own_long_frame_2ports``
     - 0, 2
     - port 1
     - 64, 64
   * - ``own_long_frame_3ports``
     - 0, 2, 3
     - port 1
     - 64
   * - ``own_long_frame_4ports``
     - 0 to 3
     - first M
     - 64
   * - ``own_long_frame_express_wait_4ports``
     - 1, 2 own long frame, 0, 3 express wait
     - first M or W
     - 197, 69
   * - ``express_wait_2ports``
     - 0, 1
     - port 3
     - 197, 69
   * - ``express_wait_3ports``
     - 0, 1, 2
     - port 3
     - 197, 69
   * - ``express_wait_4ports``
     - 0 to 3
     - first W
     - 197, 69
   * - ``express_wait_page_waste_3ports``
     - 0, 1 express wait, 2 page waste
     - port 3
     - 69

The frozen RTL serves the pressured ports in port order after the current
one. With two page waste ports the last F then has 32 unsent words, the
current turn and the other F ahead of it, 32 + 2 x 192 = 416 words, the
longest order for two ports. With three it has the rest of the current turn
and two F, and with four the three other F, 3 x 192 = 576 words. The
longest order for three ports, 32 + 3 x 192 = 608 words, is not reached,
because the pressured ports' lines carry their own P and F for 1526 line
words before F ends, so no older frame is left unsent when the current turn
is picked.

3. Checks
---------

Every frame is checked by the scoreboard as in the other runs, for content,
length, duplicates and order within its port and class. After each group
the bench drains the block and applies the checks below. A run fails on any
miss.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Requirement
   * - Setup
     - Every pressured port other than that of the current turn sends its
       key frame after the current turn. The frame that brings its pressure
       is complete 30 cycles before the choice after that turn (32 unsent
       words). In page waste this is the first small frame, whose first
       buffer word takes the 48th page, so 24 line bytes of it are enough.
       The smallest margin is ``setup_slack_cycles``, and misses are counted
       in ``missed_alignment``.
   * - Drops counted
     - The frames of each port missing at the output equal the rise of its
       ``RX_DROPS``, so every loss is a whole frame that the block counted.
   * - Drops allowed
     - In every episode, drops stay on the ports and within the count that
       the drop table gives. The most in one episode is
       ``dropped_frames_episode_most``. Drops on every other port are summed
       in ``dropped_frames_held``, which must be 0.
   * - Room
     - A port with a drop reached 64 pages (``PAGE_PEAK``) or 17 frames held,
       which is 16 descriptors and the refused frame.
   * - Loaded ports
     - A frame of a loaded port waits at most 810 cycles from its last line
       word, after the output cycles of the pressured ports' frames during
       its wait are taken out, with 2 cycles for each such frame.
   * - Run totals
     - Once the dropped frames are known, the receive and recovery counters
       match the model and no other frame is missing.

The drop table is taken from Clatskanie-FRER specification, section 11.8,
as revised with the ranking of section 5.2 and after the review of that rule.
Two page waste ports and the express-wait groups with 64-byte express frames
are held. Three page waste ports may drop up to 3 frames on the port whose F
leaves last, page waste twice with own long frame up to 3, four ports in the
page waste or express wait case up to 8, and the own-long-frame groups, whose
pattern puts a 192-word express frame ahead of L, up to 8, 33 and 76 frames
for two, three and four ports. The counts are per occurrence of the set, so
the bench applies them to each episode. The table in the testbench is given
below, and every group that it does not list must not drop.

.. list-table::
   :header-rows: 1
   :widths: 36 10 18 14 22

   * - Case
     - Ports
     - May drop
     - Drops per episode
     - Spread
   * - ``page_waste``
     - 3
     - 0, 2, 3
     - 3
     - port of the last F
   * - ``page_waste``
     - 4
     - 0 to 3
     - 8
     - any port
   * - ``page_waste_own_long_frame``
     - 3
     - 0, 2, 3
     - 3
     - any port
   * - ``own_long_frame``
     - 2
     - 0, 2
     - 8
     - any port
   * - ``own_long_frame``
     - 3
     - 0, 2, 3
     - 33
     - any port
   * - ``own_long_frame``
     - 4
     - 0 to 3
     - 76
     - any port
   * - ``own_long_frame_express_wait``
     - 4
     - 0 to 3
     - 76
     - any port
   * - ``express_wait``
     - 4
     - 0 to 3
     - 8
     - any port
   * - ``page_waste_express_wait``
     - 3
     - 3
     - 1
     - any port
   * - ``long_frame_page_waste``
     - 3
     - 2, 3
     - 1
     - any port
   * - ``page_waste_long_frame_express_wait``
     - 3
     - 2, 3
     - 3
     - any port
   * - ``long_frame_express_wait``
     - 3
     - 0, 2
     - 1
     - any port
   * - ``express_wait_long_express``
     - 2
     - 0, 1
     - 12
     - any port

The last five rows are the sets of section 8, with the counts and ports
that section 11.8 of the specification gives for them. The count for the
express-wait set with E of 160 words was first taken as 5, from the "about
5" that the section then gave, and is 12 since the section's correction
below.

The bench's own-long-frame pattern cuts L with a maximum express frame M, so
its groups are the specification's express-wait set with an express frame of
192 words, which no arbitration holds with two ports or more (section 11.8).
The first table, written before the review of the rule, allowed no drop
there; the results of section 4 were made with it, and the rerun with the
table above gave the same figures.

4. Results on the frozen RTL
----------------------------

The table below gives each group's figures per port, in the order ports 0 /
1 / 2 / 3. Peak pages are ``PAGE_PEAK``, restarted at the start of the
group. Frames held are the bench estimate of the descriptors in use
(``frames_held_peak``), which also counts a refused frame. Drops are the
frames missing at the output, which equalled ``RX_DROPS`` on every port, and
the most in one episode on the ports that may drop is given beside them. The
wait is the longest from the last line word to the first output word of F,
of a port's first short frame or of W.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 14 8 8 10

   * - Group
     - Peak pages
     - Frames held
     - Drops
     - Most in an episode
     - Held drops
     - Wait (cycles)
   * - ``page_waste_2ports``
     - 61 / 25 / 54 / 48
     - 14 / 2 / 12 / 3
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 425
   * - ``page_waste_3ports``
     - 64 / 25 / 54 / 60
     - 13 / 2 / 14 / 14
     - 2 / 0 / 0 / 0
     - 2
     - 0
     - 589
   * - ``page_waste_4ports``
     - 64 / 64 / 64 / 61
     - 13 / 14 / 14 / 15
     - 2 / 1 / 0 / 0
     - 2
     - 0
     - 608
   * - ``page_waste_own_long_frame_3ports``
     - 64 / 45 / 54 / 54
     - 13 / 2 / 14 / 17
     - 2 / 0 / 0 / 13
     - 0
     - 15
     - 1137
   * - ``own_long_frame_2ports``
     - 55 / 46 / 51 / 55
     - 17 / 2 / 17 / 3
     - 16 / 0 / 4 / 0
     - 0
     - 20
     - 1226
   * - ``own_long_frame_3ports``
     - 58 / 47 / 51 / 54
     - 17 / 2 / 17 / 17
     - 14 / 0 / 9 / 11
     - 34
     - 0
     - 1530
   * - ``own_long_frame_4ports``
     - 51 / 55 / 58 / 47
     - 17 / 17 / 17 / 17
     - 15 / 18 / 21 / 13
     - 67
     - 0
     - 1875
   * - ``own_long_frame_express_wait_4ports``
     - 53 / 51 / 51 / 48
     - 17 / 17 / 17 / 17
     - 11 / 15 / 9 / 8
     - 34
     - 0
     - 1268
   * - ``express_wait_2ports``
     - 35 / 39 / 51 / 55
     - 13 / 15 / 3 / 3
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 628
   * - ``express_wait_3ports``
     - 34 / 39 / 44 / 53
     - 14 / 16 / 17 / 3
     - 0 / 0 / 3 / 0
     - 0
     - 3
     - 805
   * - ``express_wait_4ports``
     - 37 / 42 / 41 / 30
     - 17 / 17 / 12 / 17
     - 3 / 6 / 0 / 0
     - 9
     - 0
     - 665
   * - ``express_wait_page_waste_3ports``
     - 36 / 42 / 54 / 53
     - 15 / 17 / 9 / 3
     - 0 / 1 / 0 / 0
     - 0
     - 1
     - 682

Every group met its setup, with margins of 87 to 144 cycles, and every frame
of a loaded port stayed within its bound (at most 538 cycles against 810).
The page waste ports drop from three ports on, after the last F has waited
589 to 608 cycles, and stay within the table. The own long frame ports run
out of descriptors with two ports already, 4 to 21 frames per port, and the
express wait ports with three or four ports and in both mixes. Drops on
held ports fail four groups. The count per episode fails
``own_long_frame_3ports`` (34 against 1) and the three four-port groups with
own long frame or express wait ports (up to 67 against 8).

The run verdicts on the frozen RTL are given below. The three failures are
the expected result until the arbitration holds the several-port cases.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Run line
     - Verdict
     - Failing checks
   * - ``+test=page_waste +several_ports``
     - BENCH FAIL
     - 15 held drops in ``page_waste_own_long_frame_3ports``
   * - ``+test=own_long_frame +several_ports``
     - BENCH FAIL
     - 20 held drops in ``own_long_frame_2ports``, 34 drops in an episode
       against 1 in ``own_long_frame_3ports``, 67 and 34 against 8 in the
       four-port groups
   * - ``+test=express_wait +several_ports``
     - BENCH FAIL
     - 3 and 1 held drops in ``express_wait_3ports`` and
       ``express_wait_page_waste_3ports``, 9 drops in an episode against 8
       in ``express_wait_4ports``
   * - The other nine lines
     - BENCH PASS
     -

For example::

    run own_long_frame: own_long_frame_3ports dropped frame 434 (port 0, preemptable, 64 bytes, ...), line cycles 33534 to 33578
    BENCH FAIL at 459463.9 ns (core cycle 35896): own_long_frame_3ports: episode 1 dropped 34 frames, 1 allowed

5. Results on the patched RTL
-----------------------------

The patched bench was run with ``make eco-sim`` on the RTL with
``eco/frer_rtl.patch`` (commit f3a6c49, the bench patch as committed with
the table above) and with ``make eco-sim-frozen`` on the frozen RTL. All
twelve run lines pass on the patched RTL. On the frozen RTL the nine other
lines pass and the three several-port lines fail. The table below gives
drops per port, ports 0 / 1 / 2 / 3, the most in one episode, frames held
at the peak and the longest wait of the key frame, before (frozen) and after
(patched).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 8 8 13 13

   * - Group
     - Drops, frozen
     - Drops, patched
     - Most, frozen
     - Most, patched
     - Wait, frozen / patched
     - Frames held, patched
   * - ``page_waste_2ports``
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 425 / 425
     - 13 / 2 / 13 / 3
   * - ``page_waste_3ports``
     - 2 / 0 / 0 / 0
     - 2 / 0 / 0 / 0
     - 2
     - 2
     - 589 / 589
     - 13 / 2 / 14 / 14
   * - ``page_waste_4ports``
     - 2 / 1 / 0 / 0
     - 2 / 0 / 1 / 0
     - 2
     - 2
     - 608 / 607
     - 13 / 14 / 14 / 14
   * - ``page_waste_own_long_frame_3ports``
     - 2 / 0 / 0 / 13
     - 0 / 0 / 0 / 4
     - 8
     - 2
     - 1137 / 866
     - 14 / 2 / 14 / 17
   * - ``own_long_frame_2ports``
     - 16 / 0 / 4 / 0
     - 4 / 0 / 6 / 0
     - 10
     - 5
     - 1226 / 945
     - 17 / 2 / 17 / 3
   * - ``own_long_frame_3ports``
     - 14 / 0 / 9 / 11
     - 9 / 0 / 9 / 10
     - 34
     - 28
     - 1530 / 1337
     - 17 / 2 / 17 / 17
   * - ``own_long_frame_4ports``
     - 15 / 18 / 21 / 13
     - 14 / 14 / 15 / 13
     - 67
     - 56
     - 1875 / 1580
     - 17 / 17 / 17 / 17
   * - ``own_long_frame_express_wait_4ports``
     - 11 / 15 / 9 / 8
     - 4 / 4 / 2 / 6
     - 34
     - 16
     - 1268 / 1223
     - 17 / 17 / 17 / 17
   * - ``express_wait_2ports``
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 628 / 636
     - 14 / 13 / 3 / 3
   * - ``express_wait_3ports``
     - 0 / 0 / 3 / 0
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 805 / 805
     - 15 / 16 / 15 / 3
   * - ``express_wait_4ports``
     - 3 / 6 / 0 / 0
     - 0 / 0 / 0 / 0
     - 9
     - 0
     - 665 / 670
     - 16 / 16 / 15 / 15
   * - ``express_wait_page_waste_3ports``
     - 0 / 1 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0
     - 0
     - 682 / 645
     - 15 / 13 / 12 / 3

On the patched RTL no port that the specification says is held dropped a
frame, every count per episode stayed within the table, the frames missing at
the output equalled ``RX_DROPS`` on every port, and the scoreboard found no
corrupted, duplicated or reordered frame. The ranking removes every drop of
the express-wait groups and of the three-port mix with page waste, cuts the
drops of page waste twice with own long frame from 15 to 4, and shortens the
longest wait of the own-long-frame groups by 190 to 300 cycles. The
page-waste groups of three and four ports drop as before, which no
arbitration can avoid. On the frozen RTL the three several-port lines fail:
held drops in ``express_wait_3ports`` (3) and
``express_wait_page_waste_3ports`` (1), and more drops in one episode than
the table allows in ``own_long_frame_2ports`` (10 against 8),
``own_long_frame_3ports`` (34 against 33), ``express_wait_4ports`` (9
against 8) and ``page_waste_own_long_frame_3ports`` (8 against 3).

6. Bench time
-------------

The groups add about 120,000 core cycles to the three runs, as in the table
below. At the rate of sign-off's bench check for ``page_waste`` (141,842
cycles in 4.4 s) that is about 4 s on top of its 25.1 s for twelve runs,
within its 40 s. On the build machine, whose load average was about 23,
``make sim`` took 21.6 and 24.2 s for the twelve former run lines and 24.8
and 25.1 s for the patched ones, so the difference is within the noise of
the machine there. The sign-off bench check was not run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Core cycles without the plusarg
     - Core cycles with it
   * - ``page_waste``
     - 141,842
     - about 185,500
   * - ``own_long_frame``
     - 20,152
     - about 54,100
   * - ``express_wait``
     - 18,636
     - about 61,600

7. Bad inputs
-------------

Each new check was seen to fail on a scratch copy of the testbench, which was
not kept:

* Setup. Port 1's current frame moved to end 60 line words after the
  pressured ports' frames. ``missed_alignment_page_waste_2ports`` was 3, with
  ``pattern: page_waste_2ports sent frame 830 (port 0, express, 1536 bytes,
  ...) ahead of frame 860 (port 1, express, 1536 bytes, ...)``. The margin
  part failed on a first version of the bench, which took the end of the
  first 197-byte frame as the start of page waste pressure: ``completed
  frame 1065 (port 0, express, 197 bytes, ...) 12 cycles too late for the
  choice``.
* Drops counted. One delivered frame of each own long frame group was
  marked as missing: ``own_long_frame_2ports: port 0 lost 17 frames and
  RX_DROPS counted 16``.
* Drops allowed. The held drops and the count per episode fail on the
  frozen RTL itself, as listed in section 4. The port of the last F was
  taken from the first F instead: ``page_waste_3ports: 2 frames dropped on
  ports that must hold them``.
* Drop table. A port list of ``0,1,2;3`` in an earlier layout of the table,
  and a spread of ``lost`` in the final one. Each look-up failed, for
  example with the line below::

      drop table: cannot read "express_wait                      4     0,1,2,3      8    lost"

* Room. The bounds raised to 65 pages and 18 frames held: ``port 2 dropped
  4 frames with at most 51 pages and 17 frames held``.
* Loaded ports. The bound lowered to 200 cycles: ``frame 315 (port 3,
  preemptable, 1536 bytes, ...) waited 322 cycles beyond the pressured
  ports' turns, more than 200``.
* Run totals. The model left without one dropped frame: ``frame 242 (port 0,
  preemptable, 64 bytes, ...) never came out``.

The setup, counted, room, loaded-port and run-total checks were seen to fail
on the bench before the drop table took its final layout, and their code did
not change after that.

8. Added sets, link drop and tie at equal headroom
--------------------------------------------------

Five groups of one episode each and one directed case were added after the
earlier groups of two run lines, ahead of the run totals. They cover the
three-port sets that section 11.8 of the specification lists as dropping
under the ranking of section 5.2, the express-wait set with an express frame
of 160 words, a link drop on a ranked port and the tie-break of the ranking.
The first table gives what each drives. Set letters are those of the runs
record of the pressure cases (A page waste, B own long frame, C express
wait), taken in port order.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Group or case
     - Run line
     - Pressured ports and pattern
   * - ``page_waste_express_wait_3ports``
     - ``express_wait``
     - AAC: ports 0 and 2 page waste, port 3 express wait, 69-byte frames,
       port 1 holds the current turn
   * - ``long_frame_page_waste_3ports``
     - ``own_long_frame``
     - ABB: port 0 page waste, ports 2 and 3 long frame
   * - ``page_waste_long_frame_express_wait_3ports``
     - ``own_long_frame``
     - ABC: port 0 page waste, port 2 long frame, port 3 express wait
   * - ``long_frame_express_wait_3ports``
     - ``own_long_frame``
     - BBC: ports 0 and 2 long frame, port 3 express wait
   * - ``express_wait_long_express_2ports``
     - ``express_wait``
     - Ports 0 and 1, each with W cut by an express frame E of 1284 bytes
       (160 output words), then 64-byte preemptable frames for 2400 line
       words. Ports 2 and 3 complete preempted pairs, port 3 holds the
       current turn.
   * - ``express_wait_link_drop_2ports``
     - ``express_wait``
     - ``express_wait_2ports`` with a maximum preemptable frame X on port 0
       300 line words after W. The link of port 0 falls 120 cycles into X
       and rises 300 cycles later, inside X.
   * - Tie at equal headroom (``rank_tie``)
     - ``express_wait``
     - Ports 0 and 2 at equal headroom, heads of both classes (below)

A long frame port is case B of the model: a maximum preemptable frame L
ending at line word 1680, then 64-byte preemptable frames for 1800 line
words, with no express frame inside L. The bench's ``own_long_frame``
pattern cuts L with a 192-word express frame, which makes it an
express-wait port with a long E, so it was not used for these sets. A long
frame port reaches 5 descriptors only at its fourth short frame, and a port
with a 160-word E at its third short frame after W, so for these two the
setup check takes the key frame (L or W) as the frame that must be complete
by the choice after the current turn.

The link drop is made while port 0 holds at least 5 frames and X is open,
so the port is under pressure and ranked. X is taken out of the receive
model, as the block flushes it without a count. The checks of section 3 then
also show that X does not come out, that ``RX_DROPS`` does not count it,
that the rest of X after the link rises adds no receive error, and that
neither port drops a frame, as the set of two express-wait ports is held.
The frames held at the drop are printed as
``link_drop_frames_held_express_wait_link_drop_2ports``.

In the tie case the output is stopped behind a maximum express frame of
port 1 while ports 0 and 2 receive the same frame sizes in step: a maximum
frame, a 64-byte frame, three 64-byte preemptable frames and an open
maximum preemptable frame. Port 0's maximum frame is express and its 64-byte
frame preemptable, and port 2 has the classes the other way round. Both
ports then hold 6 descriptors and about 35 pages, a headroom of 20 pages,
and both are receiving. Section 5.2 ranks first the port whose next frame
has 1024 bytes or more, so port 0's maximum express frame must be the first
frame of ports 0 and 2 after port 1's frame, although port 2 comes first in
order after port 1. The bench checks that both open frames span the choice
and that both ports hold the same number of frames then, and prints
``rank_tie_first_port`` and ``rank_tie_frames_held_port0`` and ``2``.

The figures per port below are in the order ports 0 / 1 / 2 / 3, from
``make eco-sim`` (patched RTL) and ``make eco-sim-frozen`` (frozen RTL)
with ``eco/frer_tb.patch`` as delivered. Peak pages are ``PAGE_PEAK`` and
frames held the bench estimate of the descriptors in use, as in section 4.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 14 8 14

   * - Group, patched RTL
     - Peak pages
     - Frames held
     - Drops
     - Most
     - Wait (cycles)
   * - ``page_waste_express_wait_3ports``
     - 60 / 41 / 54 / 41
     - 13 / 2 / 13 / 14
     - 0 / 0 / 0 / 0
     - 0
     - 727
   * - ``long_frame_page_waste_3ports``
     - 54 / 38 / 31 / 35
     - 14 / 2 / 16 / 16
     - 0 / 0 / 0 / 0
     - 0
     - 766
   * - ``page_waste_long_frame_express_wait_3ports``
     - 54 / 38 / 31 / 42
     - 14 / 2 / 13 / 13
     - 0 / 0 / 0 / 0
     - 0
     - 651
   * - ``long_frame_express_wait_3ports``
     - 31 / 33 / 28 / 42
     - 14 / 2 / 17 / 14
     - 0 / 0 / 0 / 0
     - 0
     - 791
   * - ``express_wait_long_express_2ports``
     - 50 / 54 / 59 / 54
     - 17 / 17 / 3 / 3
     - 5 / 4 / 0 / 0
     - 9
     - 855
   * - ``express_wait_link_drop_2ports``
     - 35 / 41 / 51 / 52
     - 9 / 12 / 3 / 3
     - 0 / 0 / 0 / 0
     - 0
     - 637

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 14 8 14

   * - Group, frozen RTL
     - Peak pages
     - Frames held
     - Drops
     - Most
     - Wait (cycles)
   * - ``page_waste_express_wait_3ports``
     - 61 / 34 / 54 / 43
     - 14 / 2 / 12 / 17
     - 0 / 0 / 0 / 0
     - 0
     - 702
   * - ``long_frame_page_waste_3ports``
     - 54 / 37 / 31 / 35
     - 14 / 2 / 17 / 17
     - 0 / 0 / 1 / 4
     - 5
     - 982
   * - ``page_waste_long_frame_express_wait_3ports``
     - 54 / 31 / 31 / 44
     - 12 / 2 / 14 / 16
     - 0 / 0 / 0 / 0
     - 0
     - 830
   * - ``long_frame_express_wait_3ports``
     - 32 / 33 / 28 / 43
     - 17 / 2 / 12 / 17
     - 1 / 0 / 0 / 2
     - 1
     - 840
   * - ``express_wait_long_express_2ports``
     - 50 / 54 / 51 / 55
     - 17 / 17 / 3 / 3
     - 11 / 14 / 0 / 0
     - 25
     - 855
   * - ``express_wait_link_drop_2ports``
     - 35 / 39 / 51 / 52
     - 9 / 13 / 3 / 3
     - 0 / 0 / 0 / 0
     - 0
     - 630

The frames held at the link drop were 7 on both RTL versions. In the tie
case both ports held 6 frames at the choice on both, and the first frame out
was port 0's maximum express frame on the patched RTL and port 2's 64-byte
express frame on the frozen RTL.

The table below sets the drops of each set against the figure that section
11.8 of the specification states and against the model (runs record of the
pressure cases, section 6, new rule and clairvoyant arbiter, at the model's
worst timing). The bench runs one timing of each set, so a figure under the
model's is no proof that the set holds.

.. list-table::
   :header-rows: 1
   :widths: 30 24 18 14 14

   * - Set
     - Specification
     - Model, new / clairvoyant
     - Patched
     - Frozen
   * - AAC
     - Up to 1, express-wait port
     - 1 / 0
     - 0
     - 0
   * - ABB
     - Up to 1, long frame port
     - 1 / 0
     - 0
     - 5 (fails)
   * - ABC
     - Up to 3, B and C ports
     - 3 / 0
     - 0
     - 0
   * - BBC
     - Up to 1, long frame port
     - 1 / 1
     - 0
     - 3, 2 on port 3 (fails)
   * - Two ports, E of 160 words
     - About 5 (by hand) when first run, up to 12 (by hand) since
     - Not modelled
     - 9 (failed against 5, passes against 12)
     - 25 (fails)
   * - Two ports express wait, link drop
     - 0 (set held)
     - 0 / 0 (CC)
     - 0
     - 0

The express-wait set with E of 160 words failed on the patched RTL, with 5
and 4 frames lost on ports 0 and 1 against about 5 for the set. Section 11.8
then counted 224 + 160 + 160 + 192 = 736 words ahead of the last W. In the run
neither port is under pressure at the choice after the current turn,
because W and E hold 44 pages and 2 descriptors and pressure comes with the
third short frame after W. That choice goes by round robin to port 2's
maximum express frame, so the last W (port 0) has 928 words ahead of it and
waits 855 cycles against about 613. The output order from the current turn
on was port 3 E, port 2 E, E of port 0, E of port 1, W of port 1, W of port
0::

    BENCH FAIL at 943703.9 ns (core cycle 73727): express_wait_long_express_2ports: episode 1 dropped 9 frames, 5 allowed

The count of about 5 assumed that both ports are ranked from the choice
after the current turn. Section 11.8 was corrected to count the round-robin
turn that can come first, up to 928 words ahead of the last W, up to 6
frames a port and 12 for the set (by hand), and the bench's count for the
set followed it. The arbitration was not changed, so a clairvoyant
arbitration would lose fewer frames in this set than the ranking does. With
the corrected count the patched bench passes 12 of 12 runs (``make eco-sim``
and sign-off's bench check of the release run). On the frozen RTL the three
several-port lines fail as before, and also on ABB (5 against 1), BBC (2
held drops on port 3), the set with E of 160 words (25) and the tie case::

    BENCH FAIL at 1080250.0 ns (core cycle 84395): rank tie: frame 1458 (port 2,     express, 64 bytes, ...) left first after frame 1450 (port 1,     express, 1536 bytes, ...), frame 1451 (port 0,     express, 1536 bytes, ...) expected

The mutants check of sign-off (``signoff run signoff/frer_eco.toml --only
bench,mutants -j 4``, after ``make eco-source``) was first run on a scratch
copy of the patched sources in which only the count for the set with E of
160 words was raised to 9, because with a failing run no mutant can be
judged. The release run's mutants check on the delivered bench gave the
same result.
Mutant 29 (``use_express[0]`` inverted as the condition of the
tie-break in ``rank``) was caught by the tie case, with the same message as
on the frozen RTL. The drawn set caught 28 of 30 (27 before the tie case)
and 20 of 20 in control logic. Mutants 9 (``clk_func`` inverted at the
receive clock multiplexer of port 1) and 16 (bit 5 of ``open_word`` stuck at
0 in the buffer manager of port 0) still survive. 8, 13 and 19 were set
aside by sign-off's rule and 23, 30 and 107 proved equivalent, as before.

Each new check was seen to fail on a bad input:

* Tie. The frozen RTL, and mutant 29 in the mutants check, as above. With
  the output restarted before the open frames began, the setup part
  failed: ``pattern: rank tie: frame 1456 (port 0, preemptable, 1536 bytes,
  ...) was not open at the choice after frame 1450`` and ``pattern: rank
  tie: ports 0 and 2 held 1 and 1 frames at the choice``.
* Link drop. With X left in the receive model: ``express_wait_link_drop_2ports:
  port 0 lost 1 frames and RX_DROPS counted 0`` and ``RX_DROPS(0) is 5, 6
  expected``. With the bound raised to 8 frames held: ``pattern:
  express_wait_link_drop_2ports: port 0 held 7 frames at the link drop, not
  under pressure``.
* Drop counts of the new rows. The patched RTL itself for E of 160 words
  against the first count of 5, and the frozen RTL for ABB and BBC, as
  above.
* Setup of the new port patterns. A first version that ended W, not E, at
  line word 1680 gave ``pattern: express_wait_long_express_2ports sent frame
  1218 (port 0, express, 1284 bytes, ...) ahead of frame 1338 (port 3,
  express, 1536 bytes, ...)``.

The additions lengthen two runs by 42,029 core cycles together (0.54 ms of
simulated time), as in the table below. In sign-off's bench check the twelve
runs took 32.5 s together with the delivered bench, against 31.8 s before
the additions. The same runs took 42.6 s in the bench check of the scratch
mutants run, while other jobs held the machine at a load average of about
11, and sign-off noted that they were over its 40 s. The margin under 40 s
is thus about 7 s on a quiet machine and none on a busy one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Core cycles before
     - Core cycles with the additions
   * - ``own_long_frame +several_ports``
     - 54,342
     - 72,674
   * - ``express_wait +several_ports``
     - 61,558
     - 85,255

9. Not checked
--------------

The descriptors in use are not visible at the pins. The frames held are a
bench estimate, which counts a frame from its first line word and also
counts a refused frame, so the room check takes 17 as a full set of 16
descriptors. A drop with 16 frames held and fewer than 64 pages would fail
that check even if the estimate was one frame late.

The waits of the pressured ports are printed but not bounded. Section 11.5
now gives the last of n ranked ports 32 + 192 + (n - 1) x 192 words ahead,
which could bound the key frames, but the bench does not check it. The
loaded ports' bound is the longest wait without priority of section 11.5
once the pressured ports' output is taken out, which is loose.

The setup check proves that the pressured ports came under pressure by the
choice after the current turn. It does not check the order of the priority
turns, which is left to the arbitration under test. The turn choices are
estimated from the output with an eligibility lag of 30 cycles, not
observed. The patterns were timed for the frozen arbitration, and under the
ranking of section 5.2 the current turn can end earlier, which shortens the
waits.

Only the page waste sizes 69, 133 and 197 bytes and the express wait sizes
197 and 69 bytes are run, to keep the bench time low.

The single-port runs keep their bounds of 306 cycles for F, 57 pages and
630 cycles for L. The revised sections 11.6 to 11.8 give about 250 cycles,
55 or 56 pages and 603 cycles under the ranking, and those runs were not
changed to them.

Each set of section 8 is run at one timing and one frame size (69 bytes
behind F and W, 64 bytes behind L), so its drops on the patched RTL (0 for
AAC, ABB, ABC and BBC) say nothing of the model's worst timing, where the new
rule drops 1 to 3 frames.

The tie case shows the tie-break for a port whose next frame is its express
frame. A tie in which a port's next frame is a passed-over preemptable frame
is not driven. Equal headroom is checked through the frames held, and the
pages (about 35 of 64 at the choice, so that descriptors set the headroom)
follow from the frame sizes, not from a register read.

The link drop covers a ranked port whose complete frames carry on and whose
open frame is flushed. A frame being dropped for want of a descriptor or a
page when the link falls, which section 5.2 says is not counted in
``RX_DROPS``, has no run, and the 24 cycles of rank after the abort are not
observed.
