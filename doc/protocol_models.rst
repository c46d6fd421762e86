.. =============================================================================
.. protocol_models.rst - Model checking of stream recovery
.. =============================================================================

================================
Clatskanie-FRER protocol models
================================

Stream recovery is checked in two Murphi models.
The path model (``model/frer_paths.m``) sends one stream over two ports and
runs IEEE Std 802.1CB-2017 vector recovery on the copies as they are picked.
The pipeline model (``model/rcvy_pipeline.m``) runs the recovery engine cycle
by cycle, with both stream-state SRAMs, the valid bits, the age sweep, the
decided queue and the register stream reset, and compares every decision with
an atomic reference of the algorithm. Rumur explores every state of each
model at the sizes given, and ``make model`` runs both outside CI.


1 Path model
============

1.1 Operation
-------------

A talker sends each frame of the stream once on each of two paths. A path
holds its frames as a bag, so they can arrive in any order, and it can lose
or duplicate any frame on it. A frame that arrives is committed to its port's
buffer, and the arbiter picks the oldest committed frame of either port in
any order. Recovery then decides on the picked frame with ``RecovSeqNum``,
the history and ``take_any``, exactly as the specification gives the
algorithm (Clatskanie-FRER specification, section 4.3).

One link drop can happen on either path at any time. It discards the frames
on that path, as the lane discards its receive FIFO and open frame, while the
frames already committed to that port stay and are picked as usual. The link
then restarts and carries the talker's later frames again.

The entry can expire at any time, but only once no copy sent before the last
pass is still in flight. This stands for a timeout longer than the skew
between the two paths (section 4, item 7).

The sizes are given below. A history length of 3 is the smallest that lets a
frame pass over a gap (delta 2), and 8 sequence numbers are the fewest that
keep rogue frames ahead of the window apart from those behind it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Value
     - Note
   * - Sequence numbers
     - 3 bits
     - wrap from 7 to 0 is reached
   * - History length
     - 3
     - deltas 1 and 2 pass, 0 to -2 are checked in the history
   * - Frames on a path
     - 2
     - reorder by one place on a path, any order across paths
   * - Committed frames per port
     - 1
     - reduced from 2 to meet the time limit
   * - Frames in flight, counted from the talker
     - 4
     - the talker waits while a copy 4 frames old is in flight
   * - Talker lead over ``RecovSeqNum``
     - 3
     - while the entry tracks, so frame ``RecovSeqNum + 3`` is a rogue
   * - Link drops
     - 1
     - on either path, the two paths are symmetric

1.2 Properties
--------------

The model keeps, for every frame still in flight, whether it was already
delivered. The checks below use that record and not the algorithm's own
state.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - ``frame delivered twice``
     - A frame is passed when a copy of it was passed before.
   * - ``undelivered frame discarded as duplicate``
     - The history claims a frame that was never passed.
   * - ``history disagrees with delivered frames``
     - For every frame in flight inside the window, its history bit equals
       whether it was delivered (invariant).
   * - ``sequence number aliased``
     - The 3-bit signed delta differs from the true distance between the
       frame and ``RecovSeqNum``.
   * - ``frame outside the talker window``, ``frame arrived on a dropped link``
     - A frame reaches a state that does not expect it.
   * - ``stream delivers again``
     - From every reachable state, including a stream stalled by rogue
       frames, a state is reachable in which the newest frame sent has been
       delivered (liveness).
   * - Deadlock
     - A state with no move, or whose only moves return to it.

The cover points in the table below must be reached, or the run fails. They
show that the window edges, the wrap and the link drop are exercised.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cover point
     - Reached in run 5.1
   * - first frame after a timeout
     - 45,384 times
   * - rogue frame ahead
     - 79,104 times
   * - rogue frame behind
     - 47,208 times
   * - undelivered frame discarded as rogue
     - 106,080 times
   * - gap passed (delta above 1)
     - 200,320 times
   * - sequence number wraps
     - 89,191 times
   * - duplicate discarded
     - 447,800 times
   * - late frame passed
     - 144,040 times
   * - committed frame of a dropped link picked
     - 56,160 times


2 Pipeline model
================

2.1 Operation
-------------

One firing of the model is one core cycle. The slot of 4 cycles follows the
specification (section 4.2) with no stall and no bypass, as in the table
below. An SRAM access in cycle n is the one captured at the clock edge that
ends cycle n.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Frame
     - Age sweep and stream reset
   * - 0
     - Pick of any handle and sequence number, if the decided queue has a
       free entry. Both tables read on port 1.
     -
   * - 1
     - Valid bit looked up.
     - State word of the sweep handle read on port 1, valid bit taken with it.
   * - 2
     - Decision from the registered words. Both tables written on port 0,
       a discard writing the old words back.
     -
   * - 3
     - A pass enters the decided queue.
     - Sweep write of ``take_any`` on port 0, skipped for the slot's frame
       handle and for a landing reset's handle. A reset that arrived in the
       previous slot clears its valid bit.

The SRAM rule of the macros is modelled. A read of an address that is
written at the same edge returns undefined data, and the model stops with an
error if undefined data is ever used. Table contents are undefined after
power-up and after a stream reset, so any use of a word whose valid bit is 0
is an error too. The reference keeps its own copy of every entry and applies
each decision in pick order, on the latest state, with an age that saturates
instead of wrapping.

Stamps are held relative to the tick counter, which merges states that differ
only by a time shift. The model's sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Quantity
     - Value
     - Note
   * - Handles
     - 2
     - the sweep alternates, so every pick meets the sweep on its own handle
       or on the other one
   * - Sequence numbers
     - 2 bits
     - with history length 2, rogue, duplicate and late frames all occur
   * - Stamps and tick counter
     - 2 bits
     - wrap at 4 ticks
   * - ``RCVY_TIMEOUT``
     - 1 tick
     - the largest value that keeps the scaled sweep ahead of the wrap
   * - Ticks
     - at most 1 per slot
     - in any cycle of the slot
   * - Decided queue
     - 2 entries
     - emptied by one frame per slot at most
   * - Stream resets pending
     - 1
     - arrives in cycle 0, which lands at the same edge as an arrival in any
       other cycle of that slot

2.2 Properties
--------------

The checks of the pipeline model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Meaning
   * - read of undefined value
     - A word read at the edge of a write to the same address, or a word
       whose valid bit is 0, is used (Rumur's own check).
   * - ``read port used twice in one cycle``, ``write port used twice in one cycle``
     - Two accesses on one port of a table at one edge.
   * - ``sweep write overwrites a frame update``
     - A frame wrote the sweep's handle between the sweep's read and its
       write.
   * - ``decision differs from the reference``, ``RecovSeqNum differs from the reference``, ``history differs from the reference``
     - The pipelined decision or the state it writes is not what the atomic
       algorithm gives on the latest state of the stream.
   * - ``valid bit differs from the reference``
     - Invariant on every handle.
   * - ``pick overtakes an undecided frame``, ``decided queue overflow``
     - Decisions leave in pick order and the queue never overflows.
   * - ``arbiter can pick``
     - From every state a pick is possible again (liveness).

Every cover point of the pipeline model was reached in run 5.1: rogue,
duplicate and late frames, back-to-back frames of one stream, a frame that
finds ``take_any`` set by the sweep, a frame that finds its entry expired,
the sweep skipping the slot's handle, the sweep skipping a landing reset, the
sweep setting ``take_any`` and a stream reset landing in the slot of its
handle.


3 What the models leave out
===========================

The items below are not checked by either model.

* Express and preemptable classes, round robin, turns and the limit of 32
  unsent words. The arbiter picks any eligible frame.
* Frames without an R-tag or without a lookup hit, and all counters.
* ``HIST_LEN`` other than 3 and 2, changes of ``HIST_LEN``,
  ``TICK_PRESCALE`` or ``RCVY_TIMEOUT`` at run time, and ``RCVY_TIMEOUT`` = 0,
  with the stamp of an idle entry set back to an age of 2048 ticks, which
  only these make matter (specification, section 4.4). The bench's
  recovery run with ``+after_idle`` covers a timeout turned on after a long
  idle.
* More than one tick per slot (``TICK_PRESCALE`` below 3). The bound on the
  stamp age in section 4, item 6, is argued for that case and not checked.
* A second committed frame per port in the path model. That model had 8.3
  million states and took 339 s of exploration alone, so it was cut to stay
  within 5 minutes.
* A talker more than 3 frames ahead of ``RecovSeqNum``. A stream stalled by
  rogue frames at line rate (64-byte frames, 1.49 million a second) sends
  32,768 frames in 22 ms, well inside the default timeout of 1 s, so its
  sequence numbers alias before the timeout. The outcome is what the
  algorithm computes, and it is not checked.
* More than one stream in the path model, and more than two handles in the
  pipeline model.


4 Decisions made for the models
===============================

The specification left the points below open, or stated them without their
reason. The models rest on them, and each belongs in the specification.

1. The sweep takes the valid bit of its handle together with its read in
   cycle 1, and uses neither the bit nor the word when it skips. A valid bit
   taken in cycle 3 can vouch for a word that was read before the slot's
   frame first wrote the entry (case 6.5).
2. The sweep skips the handle of the slot's frame and the handle of a stream
   reset that lands in that slot. From release 1.4 the RTL skips the slot's
   frame only when it passes, since a discard writes back the word that the
   sweep read. The pipeline model keeps the earlier rule and was not run
   again on this one.
3. A frame's valid bit can be taken in cycle 0, 1 or 2 with the same result,
   because valid bits change only in cycle 2 (frame write) and cycle 3
   (stream reset).
4. A ``STREAM_RESET`` write that reaches the core in any cycle of a slot,
   cycle 3 included, lands in cycle 3 of the next slot. One reset at most is
   pending, which holds because two register accesses cannot come within two
   slots (Clatskanie-FRER interfaces, section 7).
5. After a stream reset no logic reads the old words of that handle until a
   frame has written them again.
6. An entry is marked at the latest at age ``RCVY_TIMEOUT`` + 1024 ticks. A
   frame that finds its entry expired restarts it, so the skip defers a mark
   only when the entry expires through a tick between cycles 2 and 3 of its
   own frame's slot. That entry has age exactly ``RCVY_TIMEOUT`` and is marked
   at the next visit, 1024 cycles later. This confirms the bound of 3071 ticks
   in the specification (section 4.4). With the margin broken the scaled
   model fails (case 6.4).
7. ``RCVY_TIMEOUT`` times the tick period must exceed the largest difference
   in arrival between two copies of one frame, buffer wait included.
   Otherwise the late copy is taken as the stream's first frame and is
   delivered a second time (case 6.1). The registers allow a timeout of one
   core cycle, so this is a rule for the user.
8. A loss of ``HIST_LEN`` - 1 or more consecutive frames on both paths makes
   every following frame a rogue until the entry expires, because rogue
   frames do not refresh the stamp.


5 Results
=========

5.1 Clean run
-------------

Both models were run with ``make model`` from the repository root. Rumur
v2025.02.02-1 generated each verifier with ``--threads 4``, and gcc 12.4.0
compiled it with ``-O2 -mcx16``. The results are given below. Most of each
time is the liveness proof, which runs after the exploration (26 s and 28 s).
The whole target took 3 min 2 s, generation and compilation included.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time
     - Verdict
   * - ``frer_paths``
     - 843,216
     - 5,754,792
     - 57 s
     - No error found, all cover points reached
   * - ``rcvy_pipeline``
     - 3,476,674
     - 7,192,814
     - 120 s
     - No error found, all cover points reached

The make target fails on a non-zero exit of a verifier, on a run longer than
300 s, or when the log lacks the "No error found" line or the state count.
The logs stay in ``build/model``.

5.2 Checked against seeded faults
---------------------------------

Each fault below was put into a copy of a model under the build folder and
run with the same options. The fault found in review as R6 was run with
``--max-errors 100000`` as well, so that every kind of error is listed. Every
run reported an error, as quoted. With four threads the number of states
before the first error changes from run to run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Reported
     - Case
   * - Path model, the entry may expire while a copy sent before the last
       pass is in flight
     - ``Assertion failed: timeout_early.m:193.3-46: frame delivered twice``
       (1,064 states)
     - 6.1
   * - Pipeline, sweep write in cycle 2 instead of 3
     - ``Assertion failed: sweep_cycle2.m:187.3-56: write port used twice in
       one cycle`` (1,686 states)
     - 6.2
   * - Pipeline, sweep no longer skips the slot's handle
     - ``Assertion failed: sweep_no_skip.m:362.9-67: sweep write overwrites a
       frame update`` (1,137 states)
     - 6.2
   * - Pipeline, sweep write in cycle 0 of the next slot and no skip (the
       fault found in review as R6)
     - ``sweep_next_slot.m:315.11-30: read of undefined value in
       frame_state.take_any``, together with the overwrite above and deadlock
       reports for states whose every move fails (308,858 states)
     - 6.3
   * - Pipeline, ``RCVY_TIMEOUT`` raised from 1 to 2 ticks
     - ``Assertion failed: timeout_wrap.m:338.7-98: RecovSeqNum differs from
       the reference`` (54,406 states)
     - 6.4


6 Counterexamples and testbench cases
=====================================

Each counterexample becomes a directed testbench case. The traces below come
from single-thread reruns of the same copies, which give the shortest trace.
Slots are counted from
the end of the core reset, and the sweep visits handle h in every slot whose
number modulo 256 is h. The testbench places a frame in a chosen slot by
answering its lookup with the handle that the sweep visits in that slot.

6.1 Timeout shorter than the path skew
--------------------------------------

The model's trace is as follows. Frame n is committed on both ports. The copy
on port 1 is picked and passed. The entry then expires, and the copy on
port 0 is picked and passed again as the stream's first frame.

The testbench sets ``TICK_PRESCALE`` = 0 and ``RCVY_TIMEOUT`` = 64. It sends
frame n of a stream on port 0, and the same frame on port 1 at least 100
cycles later, with no other frame of the stream between them. Both copies
must be passed, and ``RCVY_PASSED`` and ``RCVY_RESETS`` each rise by 1 for the
second copy. This is the outcome that item 7 of section 4 warns about.

6.2 Sweep and frame on one handle
---------------------------------

In the model, a first frame of handle 1 passes in slot 0. In slot 1, where
the sweep visits handle 1, a copy of it is picked in cycle 0 and the sweep
reads the entry in cycle 1. A tick after cycle 2 makes the entry expire
between the frame's write and the sweep's test, so a sweep that does not skip
writes ``take_any`` over the word just written. Moving the sweep write to
cycle 2 puts it on port 0 in the frame's write cycle.

The testbench sets ``TICK_PRESCALE`` = 0 and ``RCVY_TIMEOUT`` = 100. Frame n
of handle h passes. Frame n + 1 is picked in the first slot after the entry
has expired in which the sweep visits h.
Frame n + 1 must pass as the stream's first (``RCVY_RESETS`` + 1), and its
second copy, picked in the next slot, must be discarded as a duplicate
(``RCVY_DISCARDED`` + 1). The state SRAM must see no write in cycle 3 of the
slot of frame n + 1.

6.3 Sweep write meeting the next frame's read
---------------------------------------------

In the model, handle 0 receives a first frame in slot 0 and duplicates in
slots 1 and 2. The sweep reads handle 0 in slot 2 and the entry expires at
the tick that ends slot 2. A frame of handle 0 is picked in slot 3. With the
faulty timing, the sweep writes handle 0 on port 0 at the edge at which the
frame reads it on port 1, and the decision uses undefined data.

The testbench sets ``TICK_PRESCALE`` = 0 and ``RCVY_TIMEOUT`` = 8. It keeps a
stream idle until its entry has expired and then picks a frame of that handle
in the slot right after the sweep visits it. The frame must pass as the
stream's first, counted once in ``RCVY_RESETS``, and the assertion in the
SRAM wrapper must not fire. The case is repeated with the frame in the sweep
slot itself.

6.4 Stamp age near the wrap
---------------------------

In the scaled model with a timeout of 2 ticks, handle 1 receives a first
frame in slot 0. The sweep visits it in slot 1 at age 1, below the timeout.
Ticks in slots 1, 2 and 3 bring the age to 4, which wraps to 0, before the
next visit in slot 3. A copy of the first frame picked in slot 3 is then
discarded as a duplicate, where the reference takes it as the stream's first.

At full size the bound holds (section 4, item 6). The testbench sets
``TICK_PRESCALE`` = 0 and ``RCVY_TIMEOUT`` = 2047, passes frame n of a stream
and keeps the stream idle for 4,200 cycles, after which the stamp age taken
modulo 4096 would read about 104. A copy of frame n must then pass as the
stream's first frame, and ``RCVY_RESETS`` must rise by exactly 1.

6.5 First frame in the sweep slot of its handle
-----------------------------------------------

This trace came from the first version of the pipeline model, which took the
sweep's valid bit in cycle 3. The first frame ever of handle 0 was picked in
slot 0, in which the sweep visits handle 0. The sweep read the unwritten word
in cycle 1, the frame set the valid bit in cycle 2, and in cycle 3 the sweep
tested the unwritten word. Only the skip kept it from writing.

The testbench picks the first frame of a handle in a slot in which the sweep
visits that handle, once right after reset and once after a
``STREAM_RESET`` of the handle. The frame must pass as the stream's first,
the state SRAM must see no write in cycle 3 of that slot, and in the
four-state simulation its write enable must never be unknown.
