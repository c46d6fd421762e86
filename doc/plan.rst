.. =============================================================================
.. plan.rst - Specification of the Clatskanie-FRER block
.. =============================================================================

===============================
Clatskanie-FRER specification
===============================

Clatskanie-FRER is a four-port IEEE 802.1CB redundancy merger with IEEE
802.3br frame reassembly. It takes the redundant copies of up to 256 streams
from four gigabit ring ports, checks and reassembles their fragments, stores
whole frames and forwards each stream once, in order, on one 64-bit output.
Each port delivers 16-bit PCS data on a 62.5 MHz receive clock of its own,
and the core runs at 78.125 MHz. The block is one flat level, ``frer``, in
sky130hd, with ten SRAM macros and 56,016 standard cells after synthesis
(release 1.5, sign-off run of commit 4e9f0c7), against the 37,000 planned. Its pins,
registers and cycle behaviour are given in Clatskanie-FRER interfaces.


1 Function and data flow
========================

1.1 Units
---------

A frame passes the units below in the order listed. Each unit is one RTL
module, and the units of a port are instantiated once per port.

.. list-table::
   :header-rows: 1
   :widths: 18 16 7 59

   * - Unit
     - Clock
     - Count
     - Function
   * - ``rx_frontend``
     - rxN_clk
     - 4
     - Finds the preamble and SMD, checks frame and fragment counts, mCRC and
       FCS, widens the data from 16 to 64 bits and rejoins after a reset.
   * - ``rx_fifo``
     - rxN_clk and core_clk
     - 4
     - Asynchronous FIFO of ``RX_FIFO_DEPTH`` words with Gray pointers. A
       word holds 64 data bits, a byte count and the frame flags.
   * - ``ingress_lane``
     - core_clk, gated (link controller free)
     - 4
     - Reads the FIFO, reassembles the preemptable frame, extracts DA, VID
       and the R-tag sequence number, asks for the lookup, builds the
       descriptor and flushes on link loss.
   * - ``buffer_manager``
     - core_clk
     - 4
     - Holds 512 words of 64 bits in two 512x32 SRAMs as 64 pages of 8 words,
       with 16 frame descriptors and an express and a preemptable order
       queue.
   * - ``lookup_port``
     - core_clk
     - 1
     - Takes one lane request per cycle in round robin and steers each
       answer back to its lane and class through a 4-stage tag pipeline.
   * - ``recovery_engine``
     - core_clk
     - 1
     - Runs vector recovery for 256 streams, one decision per 4-cycle slot,
       and sweeps the stream ages.
   * - ``output_arbiter``
     - core_clk
     - 1
     - Picks frames in turns over the ports, round robin with priority for
       ports under buffer pressure, express first within a port, keeps 8
       decided frames, strips the R-tag, realigns and feeds an 8-word output
       FIFO.
   * - ``reg_port``
     - mgmt_clk and core_clk
     - 1
     - Four-phase register port, handshake crossing, configuration and
       counters.

The SRAMs, clock gates, clock multiplexers, reset synchronizers and bit
synchronizers sit behind the wrappers ``sram_512x32``, ``sram_256x32``,
``clock_gate``, ``clock_mux``, ``reset_sync`` and ``sync_bit``.

1.2 Data flow
-------------

Frames are stored whole before they are forwarded, so a frame with a bad FCS
or an incomplete reassembly never leaves the block. The front end of a port
strips the preamble, SMD and check words and writes 64-bit words into its
receive FIFO. The core lane reads them, writes them into the port's buffer
and sends DA, VID and port to the classifier as soon as the first 16 bytes
are in. A frame becomes eligible when its last word is written, its FCS has
passed and its lookup answer has landed in its descriptor.

The output arbiter picks one eligible frame per 4-cycle slot, and the
recovery engine decides on it as it is picked. A passed frame joins the queue
of decided frames, from which the output reader sends it, and a discarded
frame is freed unsent. Frames therefore leave in pick order, each stream stays
in order, and decisions run ahead of the output. Output frames carry no FCS,
because the R-tag strip changes it and the egress MAC appends a new one.

1.3 Instances
-------------

The flow scripts find units and macros by the instance names below, where N
is the port.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Instance
     - Contents
   * - ``u_core_clk_mux``, ``g_port[N].u_rx_clk_mux``
     - clock multiplexers at the clock roots
   * - ``u_core_rst_sync``, ``u_mgmt_rst_sync``
     - central reset synchronizers
   * - ``g_port[N].u_rx_rst_sync``
     - receive reset synchronizer
   * - ``g_port[N].u_core_rst_local``, ``u_hub_rst_local``,
       ``u_reg_rst_local``
     - local core reset stages of the port bands, the east hub and the
       register block
   * - ``g_port[N].u_rx_frontend``, ``g_port[N].u_rx_fifo``
     - front end and receive FIFO
   * - ``g_port[N].u_ingress_lane``
     - core lane, with ``u_clock_gate`` and ``u_link_down_sync``
   * - ``g_port[N].u_buffer_manager``
     - buffer, with ``u_sram_lo.u_macro`` and ``u_sram_hi.u_macro``
   * - ``u_lookup_port``
     - lookup port
   * - ``u_recovery_engine``
     - recovery engine, with ``u_state_ram.u_macro`` and
       ``u_history_ram.u_macro``
   * - ``u_output_arbiter``
     - arbiter, decided queue and output stage
   * - ``u_reg_port``
     - register port


2 Receive format
================

2.1 mPackets and SMD codes
--------------------------

Each port receives 802.3br mPackets as two bytes per receive clock, with byte
valid flags and an error flag. The codes and word formats are given in
Clatskanie-FRER interfaces, section 2. An mPacket opens with 8 bytes of
preamble and SMD, which select one of four kinds: an express frame (SMD-E), the
start fragment of a preemptable frame (SMD-S, carrying the frame count), a
continuation fragment (SMD-C, carrying the frame count and followed by a
fragment count byte) and the verify and respond mPackets (SMD-V, SMD-R), which
the block ignores. Any other SMD is an error.

2.2 Frame and fragment counts
-----------------------------

The front end keeps one open preemptable frame with the frame count of its
start fragment and the fragment count expected next. The first continuation
carries fragment count 0, and the count then steps modulo 4. A continuation
with the wrong frame or fragment count, or with no open frame, aborts the open
frame. A start fragment aborts any open frame before it opens its own. Express
frames are whole and can arrive between fragments, so the partial word of the
preemptable frame, its byte position and its running CRC are kept while an
express frame passes.

2.3 mCRC and FCS
----------------

The last 4 bytes of an mPacket are its check word. The front end runs one
CRC-32 for the express frame and one for the open preemptable frame, over all
data bytes of the frame from the destination address on. At the end of an
mPacket it compares the check word with the complemented CRC, which is a good
FCS and ends the frame, and with the complemented CRC XOR ``0x0000FFFF``,
which is a good mCRC and leaves a preemptable frame open. An express frame
needs a good FCS. A fragment that matches neither aborts its frame.

2.4 Widening and the receive FIFO
---------------------------------

The front end packs the data bytes of each frame, without preamble, SMD or
check words, into 64-bit words, with byte k of the frame in bits
[8(k mod 8)+7 : 8(k mod 8)] of word k/8. It holds back 4 bytes until the
mPacket ends, so that the check word does not reach the core. Only the last
word of a frame can be partial. Each FIFO word holds the data, the number of
valid bytes (0 to 8), the class (express or preemptable) and the flags
``start``, ``last`` and ``error``. A word with ``last`` set and ``error``
clear ends its class's frame well, and may carry 0 bytes when the frame length
is a multiple of 8. A word with both set aborts the open frame of its class,
and is also sent when no frame of that class is open, so that the lane counts
each error once. The lane checks the frame size, because it counts
the bytes.

The FIFO write side runs on the receive clock and is reset by the receive
reset. The read side runs on the lane's gated core clock and is reset by the
core reset only. The write pointer crosses into the core through four
stages, and the read pointer into the receive domain through two. The data
array, its write address and the read-pointer synchronizer have no reset
(section 7.3). If the FIFO were full when a word must be written, the
word would be lost and the frame ended with an error word once there is room,
but the depth is chosen so that this does not happen (section 12).


3 Buffer organisation
=====================

3.1 Pages
---------

Each port owns 512 words of 64 bits in two ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros, the low word (bits 31:0) in ``u_sram_lo`` and the high word in
``u_sram_hi``. Port 0 of each macro is written by the lane, and port 1 is read
by the output reader. The words form 64 pages of 8 words (64 bytes), so a
stored frame of 60 to 1532 bytes takes 1 to 24 pages. A free bitmap of 64 bits
and a page-link table of 64 entries of 6 bits, both in flops, chain the pages
of each frame. One free page is kept aside as the next to be given out, so that
a new page does not wait for a search.

3.2 Descriptors and order queues
--------------------------------

Each port has 16 frame descriptors in flops. A frame holds a descriptor from
its first word until it is released, and the descriptor holds its first page,
length, class, R-tag and VLAN flags, sequence number and lookup answer. Two
order queues, one for express frames and one for preemptable frames, list the
descriptors in the order in which their frames were completed. A frame is
eligible when it is at the head of its queue, complete and its lookup answer
has landed.

3.3 Drops and release
---------------------

A frame that finds no free descriptor at its first word, or no free page when
it needs one, is dropped, counted in ``RX_DROPS`` when its last word arrives,
and its pages are freed. A frame discarded by recovery, or aborted by an error
or a link loss, is released by a free engine that walks its page chain at one
page per cycle. The output reader frees each page as soon as its last word
has been read, and the descriptor at the end of the frame. The buffer manager
reports the pages in use, and the register block keeps their peak per port in
``PAGE_PEAK``. The pages in use are those held by frames, without the spare
page, and a descriptor is in use from its frame's first word until it is
freed. From both counts the buffer manager gives the arbiter a registered
pressure flag (section 5.2), which a pick sees 2 to 3 cycles after a count
changes.


4 Recovery
==========

4.1 Stream state
----------------

The state of a stream sits at its handle's address in two
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The layout of the two words is
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Word
     - Bits
     - Field
   * - state
     - [31:30]
     - spare
   * - state
     - [29]
     - ``take_any``
   * - state
     - [28]
     - ``valid``
   * - state
     - [27:16]
     - stamp, the tick of the last accepted frame
   * - state
     - [15:0]
     - ``RecovSeqNum`` (R)
   * - history
     - [31:0]
     - history H, bit i set when sequence number R - i has been seen

SRAM contents are unknown after power-up, so each handle also has a valid bit
in flops. The core reset and a ``STREAM_RESET`` write clear it, and a frame's
write sets it. An entry whose valid bit is 0 is treated as ``take_any``.

4.2 Pipeline
------------

The engine works in slots of 4 core cycles, counted from reset. Each slot
carries at most one picked frame and one step of the age sweep, as below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Frame
     - Age sweep
   * - 0
     - Pick. Handle and sequence number come from the descriptor, and both
       SRAMs are read on port 1.
     -
   * - 1
     - Read data registered beside the SRAMs, valid bit looked up.
     - State word of the sweep handle read on port 1.
   * - 2
     - Vector recovery, decision registered, both SRAMs written on port 0.
     -
   * - 3
     - Decision to the arbiter. A pass enters the decided queue and a
       discard releases the frame's pages unsent.
     - State word written on port 0, if the entry is valid, it is not the
       entry of a frame that passed in this slot, and it has expired with the
       timeout on or reached an age of 2048 ticks. An expiry sets
       ``take_any``, and an old stamp is set back (section 4.4).

A stream's history update is therefore fixed at two cycles, from the read in
cycle 0 to the write in cycle 2, and the decision is known 3 cycles after the
pick, inside the bound of 6. The next frame of the same stream is read in
cycle 0 of the next slot at the earliest, after the write, so no bypass is
needed and back-to-back frames of one stream keep one decision per slot. No
address is read on one SRAM port and written on the other in the same cycle,
and the sweep never overwrites a frame's update, because it skips the handle
of a frame that passed in its slot. A discard writes the old state back, so
the write enables depend only on the stage and not on the decision, and the
word that the sweep read stays valid.

4.3 Vector recovery
-------------------

Let s be the frame's sequence number, R and H the stored state, HL the history
length from ``HIST_LEN`` (0 acts as 1, above 32 as 32) and
delta = s - R as a signed 16-bit number. The engine decides as follows:

1. If the valid bit is 0, or ``take_any`` is set, or the entry has expired,
   the frame passes and the state becomes R = s, H = 1, stamp = now, with
   ``take_any`` clear and ``valid`` set. An entry that was valid and found
   expired here, without ``take_any``, counts once in ``RCVY_RESETS``.
2. Otherwise, if delta >= HL or delta <= -HL, the frame is a rogue. It is
   discarded, the state is unchanged, and it counts in ``RCVY_ROGUE`` and
   ``RCVY_DISCARDED``.
3. Otherwise, if delta > 0, the frame passes with H = (H << delta) | 1,
   R = s and stamp = now. It counts as out of order unless delta = 1.
4. Otherwise (delta <= 0), if bit -delta of H is set the frame is a
   duplicate and is discarded with the state unchanged. If it is clear the
   frame passes, out of order, with that bit set and stamp = now. Since bit 0
   of H is always set, delta = 0 is a duplicate.

Each pass of a recovered frame counts in ``RCVY_PASSED``, each discard in
``RCVY_DISCARDED`` and each out-of-order pass in ``RCVY_OUT_OF_ORDER``. A
frame without an R-tag, or whose lookup missed, skips recovery, passes with
its R-tag kept and counts in ``RCVY_TAGLESS``.

4.4 Ticks and the age sweep
---------------------------

A prescaler counts ``TICK_PRESCALE`` + 1 core cycles per tick, and a 12-bit
counter ``now`` counts ticks. The age of an entry is (now - stamp) modulo
4096, and it has expired when its age is at least ``RCVY_TIMEOUT`` (1 to
2047, while 0 turns the timeout off).

The sweep visits one handle per slot, in order, whether the timeout is on or
off. While the timeout is on, it marks an expired valid entry with
``take_any``, which counts once in ``RCVY_RESETS``. A valid entry whose age
has reached 2048 ticks, more than any timeout, gets its stamp set back to
now - 2048. The sweep skips only the handle of a frame that passed in its
slot, which leaves that entry's age at 0. A whole sweep takes 256 slots, or
1024 core cycles, and a tick is at least one core cycle, so an entry is
visited again before its age passes 2048 + 1023 = 3071 ticks. Its
age therefore never reaches the 4096 at which it would wrap and look young
again: an entry younger than 2048 ticks holds its true age, and an older one
an age of 2048 to 3071. Whatever the timeout held before, an entry that has
had no passed frame for ``RCVY_TIMEOUT`` ticks is found expired at its next
frame once the timeout is on, and by the sweep within 1024 core cycles of
the later of its expiry and the write that turned the timeout on.

4.5 Stream reset
----------------

A write of a handle to ``STREAM_RESET`` is held and applied in cycle 3 of the
slot after the one in which it arrives, after that slot's write. A frame of the
stream picked in that slot is decided with the old state, and the next one is
taken as the stream's first. The sweep skips the handle in the slot in which
its reset lands.

4.6 Rules settled by the protocol models
----------------------------------------

The two protocol models (Clatskanie-FRER protocol models) forced the rules
below, which the RTL follows.

* The sweep qualifies its read with the entry's valid bit as it stands
  before the slot's own write (the RTL samples it in cycle 2). A valid bit
  taken in cycle 3 could qualify a word read before the entry was first
  written.
* A ``STREAM_RESET`` that reaches the core domain in any cycle of a slot,
  cycle 3 included, is applied in cycle 3 of the following slot.
* ``RCVY_TIMEOUT`` must be longer than the largest difference in arrival time
  between the two copies of a frame. Otherwise the entry can expire between
  them and the late copy is delivered again. This is a configuration rule,
  because the register accepts a timeout of one tick.


5 Arbitration
=============

5.1 Pick
--------

The arbiter picks at most one frame per slot, at cycle 0, and only while the
decided queue has a free entry and at most 32 decided words are still unsent.
A frame's size in output words is ceil(L / 8), where L is its stored length
less 6 when it carries an R-tag and its lookup hit, and its stored length
otherwise. Unsent words are counted from the decision until the word leaves
the output, the frame under reading included.

5.2 Turns
---------

The ports are served in turns. A port keeps its turn while it has an
eligible frame, the words picked in this turn plus the next frame's words are
at most 192 (the turn quantum), and no other port ranks before it (below).
The first frame of a turn is always taken. A discarded frame counts its words
like a passed one. When the turn ends, the next turn is chosen at the next
pick, not at the end of the turn, so a port whose frame becomes eligible in
between is not skipped. Within a port, the oldest eligible express frame is
taken before the oldest eligible preemptable frame.

A port has priority at a pick while it is under buffer pressure, that is
while it holds at least 48 of its 64 pages or at least 5 of its 16
descriptors, and has an eligible frame. Such a port that is still
receiving, with a frame open in its buffer or closed within the last 24
cycles, is also ranked by its headroom

   h = min(64 - pages in use, 2 x (16 - descriptors in use)),

and at equal headroom a port whose next frame is 1024 bytes or more ranks
first. The next turn goes to the ranked port with the least headroom, and
between ports of equal rank in order after the current port, with the current
port last. Without a ranked port it goes to the first port with priority in
that order, and without one of those to the first port with an eligible frame
after the round-robin pointer, with the pointer's port last, and the pointer
moves to that port. Turns given by priority do not move the pointer, so the
round-robin order resumes where it left off. A turn ends at the next pick once
a ranked port with an eligible frame ranks before the current port, so the
turn of a port that is not ranked ends as soon as a ranked port has an
eligible frame.

Headroom counts a descriptor as two pages because the fastest fill takes a
page every 27.8 cycles (frames of 65 to 72 stored bytes, two pages each in
89 to 96 bytes of wire) and a descriptor every 52.5 cycles (minimum frames),
so h is about the number of 28-cycle steps to the next drop. A frame of 1024
bytes or more frees its descriptor only after 128 cycles of reading, which is
why it goes first at equal headroom. A port that receives nothing cannot
drop a frame, so a port that drains a held backlog, such as a burst held
behind a stopped output, is not ranked and keeps the turns described above.
The 24 cycles span the FCS, gap, preamble and first word between two frames
at line rate (32 bytes, 20 cycles).

The requirement to serve express frames first, then in round robin, is read
as express first within each port's turn. Express priority across all ports
would let a port of long preemptable frames wait behind two rounds of express
frames, which needs 520 words of buffer, more than its 4 KB. The quantum lets
a port of short frames drain up to 192 words in one turn rather than one frame
per round, and the limit of 32 unsent words keeps decisions from running far
ahead of the output, which would lengthen the waits (section 11).

A port of maximum frames whose waits stay within section 11.5 holds at most
45 pages, so pages alone mark only the cases of section 11.8. Five
descriptors are reached by a long frame with four short frames behind it,
early enough for the short frames to leave in the turn after the long frame's
(section 11.7).

A turn passes a preemptable frame over when it took no preemptable frame and
the port's oldest preemptable frame is eligible at the pick that ends the
turn. A port that is under pressure at the pick that starts its next turn
then starts that turn with its oldest eligible preemptable frame, and express
frames follow in that turn as the quantum allows. A turn that starts with a
passed-over frame, also for want of an eligible express frame, gives the port
priority at the next pick that starts a turn if its oldest express frame is
eligible then, pressure or not, so the express frames that the preemptable
frame held back leave in the next turn. That priority is held by the port of
the current turn, which comes last in the priority order, and it lasts for
one turn choice only. It lapses when a ranked port or another port with
priority takes the pick that starts the next turn, because the current turn
then belongs to that port, and when a pick finds no eligible frame at any
port, because the current port then becomes the round-robin pointer's port.
The express frames then wait for the round-robin order (section 11.5). A
long preemptable frame that does not fit after the express frame at the
start of a turn is thus passed over once, and the frames behind it are what
bring the pressure.

A link loss aborts the port's open frames (section 7.3). An aborted frame no
longer counts as open for the ranking, so the port stays ranked for about
24 cycles after the abort. Its pages and descriptor stay in use, and so in
the headroom and the pressure flag, until the free engine has walked them. A
frame that was being dropped for want of a descriptor or page when the link
fell is aborted in the same way and is not counted in ``RX_DROPS``. The
arbiter does not see the link. The port's complete frames stay eligible, a
turn that it holds runs on under the rules above, and it keeps its priority,
an owed one included, while it has an eligible frame.

5.3 Decided queue
-----------------

The decided queue holds 8 passed frames in pick order, each with its port,
descriptor, length and strip and VLAN flags. A discarded frame does not enter
it.


6 Output format
===============

The output reader takes the head of the decided queue and reads one stored
word per cycle from the port's buffer. It starts the next frame in the cycle
of the last read of the frame before, so the reads of back-to-back frames
follow one per cycle. SRAM read data is valid for one cycle only and cannot be
held, so a read is issued only while the output FIFO's free entries exceed the
words already in flight from the SRAM. The reader removes the 6-byte R-tag of
a recovered frame (at byte 12, or at byte 16 behind a VLAN tag) and shifts the
rest of the frame up, which builds each output word from two stored words. It
writes the 8-entry output FIFO, whose head register drives the output pins, so
``out_ready`` moves only the FIFO head. The word format, the byte count and
the frame delimiters are given in Clatskanie-FRER interfaces, section 4.

A read is issued only while fewer than 8 words are in flight from the SRAM,
held for realignment, in the output FIFO or at its head. A word read in cycle
c is captured in cycle c + 4, so an idle output cycle x inside a frame needs a
read held back in cycle x - 6, with 8 words in that cycle. That needs 7 or
more words and no transfer in cycle x - 7. With ``out_ready`` high in cycle
x - 7, no transfer means an empty head, at most one word in the FIFO and at
most 5 in flight, 6 in all, so ``out_ready`` was low in cycle x - 7. A frame
whose first word is transferred in cycle f therefore has no idle cycle while
``out_ready`` is high from cycle f - 6 to its last word.


7 Clocks and resets
===================

7.1 Clocks
----------

The clocks are listed below. All functional clocks are asynchronous to each
other, and each is created on the pin of its name.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 22 20

   * - Clock
     - Pin
     - Period (ns)
     - Setup / hold uncertainty (ns)
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 12.8
     - 0.4 / 0.05
     - func
   * - ``rx0_clk`` to ``rx3_clk``
     - ``rxN_clk``
     - 15.998
     - 0.5 / 0.05
     - func
   * - ``mgmt_clk``
     - ``mgmt_clk``
     - 40
     - 1.2 / 0.05
     - func
   * - ``scan_clk``
     - ``mgmt_clk``
     - 40
     - 1.2 / 0.05
     - shift

The core clock is 1.25 GBd / 16 from the switch PLL. Each receive clock is
62.5 MHz ±100 ppm from its PCS, and the period above is the fast end. The
clock domains meet only at these crossings:

* Receive FIFO pointers. The Gray write pointer enters the core through four
  stages and the read pointer the receive domain through two.
* The lane's ready flag, into the receive domain through two stages.
* The register request and acknowledge, through two stages each way, with
  the request fields and the read data held still while they cross.
* The raw link-down condition, which sets the first stage of a three-stage
  synchronizer in the core domain.

Each crossing is bounded to one core period, so that Gray pointer bits stay
within one step of each other and held data arrives before its qualifier. The
path from ``link_up`` to the set of the link-down synchronizer is bounded to
half a core period, so that the lane sees a link loss at least one cycle
before the four-stage write-pointer synchronizer can show the reset pointer
(section 7.3).

7.2 Resets
----------

Each reset asserts asynchronously and is released on its domain's clock
by a ``reset_sync`` of two stages. ``chip_rst_n`` resets every domain. The
core reset leaves one central synchronizer and is taken again by a local
reset stage in each region (each port band, the east hub and the register
block), so that the long net from the centre ends at a few flops and recovery
and removal are timed on local trees only. The receive reset of port N is
``chip_rst_n`` low or ``link_up[N]`` low, on ``rxN_clk``. The management
reset comes from ``chip_rst_n`` on ``mgmt_clk``. Datapath registers whose
contents are qualified by a valid bit carry no reset.

7.3 Clock stop and link loss
----------------------------

A receive clock stops when its link is lost. The receive reset of the port
clears its receive domain, the FIFO write pointer included, even while
``rxN_clk`` is stopped, so no receive state survives a half-finished update.

The reset can reach the write pointer just before a write edge and the front
end's write flag just after it. The FIFO's storage therefore takes its write
address and full flag from flops without a reset, which change only on a
clock edge, so the word of that edge lands in its own free entry or is not
written, and no word that the core may still read changes. The write address
equals the binary write pointer and takes it up again on every edge without a
write, which while the reset is held is every edge. The read-pointer
synchronizer has no reset either and follows the read pointer whenever
``rxN_clk`` runs. The front end's packing registers have no reset and are
written at positions held in reset flops, but a drop closes every open frame,
and each position is written again before a new frame uses it.

The core side of the port takes no asynchronous link reset. The raw
condition sets the first stage of the lane's three-stage link-down
synchronizer, so a drop of any length is seen. The second and third stages
resolve the event before any lane logic uses it. The second stage is the only
flop that samples the asynchronous set, and it has a full core cycle to
resolve before the third samples it (finding F1 of the Clatskanie-FRER design
review). The synchronizer, the clock-gate enable and the link state machine
run on the free core clock, so they see the link return while the lane clock
is stopped. The third stage feeds the FIFO read enable directly, without a
register between.

The set of the first stage also releases asynchronously when ``link_up``
rises, so that stage can go metastable at the release as well. The second
stage samples it a full cycle later, and the release only starts the rejoin,
which waits 16 receive clocks in any case. Recovery and removal of the first
stage are therefore not timed, and the crossing is declared as a reset
crossing of ``link_up`` in the sign-off configuration. A low pulse on
``link_up`` must last at least one core period (12.8 ns) to be seen. A
shorter pulse that sets and releases the first stage within the setup window
of the second can be missed, while it still resets the receive domain.

The lane must see the loss at least one core cycle before it can see the
reset write pointer. Let edge k be the first core edge at which the first
write-pointer stage can capture the reset pointer. The set path is bounded to
6.4 ns from ``link_up`` (section 7.1), and the receive reset cannot reach the
pointer before ``link_up`` falls, so the first stage is set by edge k plus
6.4 ns. The second stage then holds the event from edge k + 1, or from edge k
if it captured the set there, and the third from edge k + 2 at the latest.
The reset pointer leaves the fourth write-pointer stage at edge k + 3 at the
earliest.

From the cycle after the third stage rises the lane reads nothing more from
the FIFO. The state machine then enters its flush state and completes the
flush even if the third stage falls again. The lane drops its ready flag,
aborts its open express and preemptable frames, frees their pages and
descriptors, and lets an open lookup request be granted, so that its answer
finds nothing and is dropped. Once the synchronized write pointer has read
zero for 4 consecutive cycles it clears the read pointer, and then it closes
its clock gate. The gate opens again only from the closed state, when the
third stage reads low, so a link that returned during the flush is taken up
at its end. Complete frames stay in the buffer and are delivered
in their turn.

When the link returns, the receive reset releases and the front end counts 16
stable receive clocks. The lane opens its clock gate and raises its ready flag
4 cycles later, and the front end, having seen the flag through its own
synchronizer, hunts for the next mPacket start. No unit waits on a receive
clock, so the other ports never stall.


8 Modes
=======

The block has two modes, ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``scan_mode`` = 1, ``scan_en`` = 1). In shift mode:

* a ``clock_mux`` at each clock root (core and the four receive clocks)
  selects ``mgmt_clk``,
* the raw resets and the raw link-down set are ORed with ``scan_mode``
  before the first flop, and the ``reset_sync`` outputs are held inactive,
* the clock gates are open, through their test enable,
* SRAM chip selects are held off.

Holding off the raw conditions before the first flop keeps ``link_up`` and
``chip_rst_n`` from overwriting the data in the synchronizer flops, which are
part of the chains. The six clock trees are all fed from the ``mgmt_clk`` pin
in this mode and arrive up to about 4 ns apart. Scan uses 8 chains
(``scan_in[7:0]``, ``scan_out[7:0]``). Every chain begins and ends on
registers of the management tree near the south edge, so that the scan port
registers sit within the sign-off window around their mean arrival, and a
lockup latch is placed wherever a chain changes tree. The RTL declares the
scan ports with the outputs tied low, and the flow inserts the chains.


9 Floorplan
===========

9.1 Outline
-----------

The core is a rectangle 1.3 times as tall as wide, sized for a starting
utilization of 46 %, counted as standard-cell plus macro area over the core
area. The macro area is fixed:

.. math::

   A_{macro} = 8 \times 683.1 \times 416.54 + 2 \times 479.78 \times 397.5
             = 2\,276\,308 + 381\,425 = 2\,657\,733\ \mu m^2

With A_std the synthesized standard-cell area, every flip-flop counted at the
area of its scan twin, the core is

.. math::

   A_{core} = \frac{A_{std} + A_{macro}}{0.46}, \qquad
   W = \sqrt{A_{core} / 1.3}, \qquad H = 1.3\,W

and the width is then rounded to the placement site and the height to the
6.9 um grid of the SRAM top edges. A margin of about 35 um on every side
between die and core holds the pins and the grid's edge.

The outline was fixed at RTL freeze from the netlist of the frozen RTL at
``RX_FIFO_DEPTH`` = 4 (runs record of the RTL freeze). The table below gives
the figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Standard cells (synthesis)
     - 54,584
   * - A_std, flip-flops at scan area
     - 656,470 um2
   * - A_macro
     - 2,657,733 um2
   * - Core, width x height
     - 2354.28 x 3084.48 um (7.262 mm2)
   * - Die, width x height
     - 2425.12 x 3155.20 um (7.652 mm2), 1.30 times as tall as wide
   * - Starting utilization
     - 45.64 %

The height rounding to the SRAM grid takes the core slightly taller than 1.3
times its width, which is why the utilization starts 0.36 points under 46 %.

The outline stays fixed after freeze. With the buffer-pressure priority and
the longer link-down synchronizer the netlist has 55,236 cells and starts at
45.89 % in the same outline (release layout, commit 6b254fd).

9.2 Macro placement
-------------------

The die follows the data flow from west to east. The four port bands are
stacked from port 0 on the south edge to port 3 on the north edge. A strip
along the west edge holds each port's front end, FIFO and lane, level with its
receive pins. In each band the two 512x32 macros sit side by side, low word
west and high word east, with a channel between them. The east hub holds the
two 256x32 macros stacked at mid-height, the state table under the history
table, with the recovery engine and the arbiter around them. The lookup port
and the output stage sit in a strip along the east edge, and the register
block at the south edge.

In R0 the 512x32 has its write data, mask and two address bits on the bottom
edge, its write clock, selects and other address bits on the left edge, its
read data on the top edge, and its read address split over the top, right and
bottom edges. The orientation of each macro is chosen from its LEF so that
the write pins face the lane and buffer logic to the west and the read pins
face east, towards the read-data registers and the hub. Each channel between
macros is at least 60 um wide, and a macro stands either flush with the core
edge or well clear of it, so that no short row is left without taps.

A row of macros needs 2 x 683.1 + 479.78 = 1846 um of macro width and two
channels of at least 60 um, 1966 um in all. At the estimated core width of
2283 um this leaves 317 um for the west and east strips together. The bands
need 4 x 416.54 + 3 x 60 = 1846 um of the core height of 2968 um.

9.3 Pin sides
-------------

The pins are placed by edge as below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``rxN_clk``, ``rxN_data``, ``rxN_ctrl``, ``rxN_err``, each port level
       with its band
   * - East
     - ``core_clk``, ``lkup_*``, ``out_*``
   * - South
     - ``mgmt_clk``, ``reg_*``, ``chip_rst_n``, ``link_up``, ``scan_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``

9.4 Power grid
--------------

The grid has met1 rails along the rows, vertical met4 straps and horizontal
met5 straps. Over the SRAMs only met5 runs, and it connects to their met4
supply pins. The block is fed by its parent over the met5 straps. Signals and
clocks route on met1 to met5.

Static IR drop is limited to 3 % of the supply on each rail, 54 mV at 1.8 V,
with 4 mW per 512x32 and 2.5 mW per 256x32 (37 mW for the ten macros) added to
the workload's own power. The limit counts from the block's met5 straps. The
drop in the parent's grid above them belongs to the parent's share, since the
drops of the two levels add.


10 Timing budgets
=================

10.1 Corners and derates
------------------------

Timing is signed off at ss_100C_1v60 and ff_n40C_1v95 in both modes, with
tt_025C_1v80 for power. Cells and nets carry 5 % OCV and the SRAMs 10 %,
because the SRAMs have a typical view only. Figures on SRAM paths are
therefore estimates.

10.2 Port budgets
-----------------

The table below gives, for each group of ports, the time left inside the
block once the external delay and the setup uncertainty are taken from the
period. Budgets count from the mean clock arrival at the registers, except
for the receive and scan ports, which count from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 16 30

   * - Ports
     - Period (ns)
     - External (ns)
     - Left (ns)
     - Derivation
   * - ``rxN_data``, ``rxN_ctrl``, ``rxN_err``
     - 15.998
     - 7.2
     - 8.3
     - 15.998 - 7.2 - 0.5, plus the receive tree's insertion delay
   * - ``lkup_valid``, ``lkup_da``, ``lkup_vid``, ``lkup_port``
     - 12.8
     - 8.3
     - 4.1
     - 12.8 - 8.3 - 0.4
   * - ``lkup_hit``, ``lkup_handle``
     - 12.8
     - 8.3
     - about 3.9
     - 12.8 - 8.3 - 0.4, less the flop setup of about 0.2
   * - ``out_*`` outputs, ``out_ready``
     - 12.8
     - 5.8
     - 6.6
     - 12.8 - 5.8 - 0.4
   * - ``reg_*``
     - 40
     - 20
     - 18.8
     - 40 - 20 - 1.2
   * - ``scan_in``, ``scan_out`` (shift)
     - 40
     - 20
     - 18.8
     - 40 - 20 - 1.2, from the pin

The lookup leaves 4.1 ns for clock to output, buffer and wire on the request
and about 3.9 ns on the answer, so both sit in flops at the east edge with no
logic between flop and pin. The answer's handle must still land in the
frame's descriptor, and the tag pipeline steers it there from those flops,
not from the pins.
The receive inputs have a minimum input delay of 0 ns against the pin, so the
receive tree's insertion delay of up to 3.0 ns sets the hold buffering on
them.

10.3 SRAM read paths
--------------------

The SRAMs give read data after the falling edge of their clock, about 0.4 ns
later at the typical corner. The table below derives the time left for the
path from a read-data pin to its register.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ns
   * - Core period
     - 12.8
   * - Falling edge
     - -6.4
   * - Read data after the edge, 0.4 ns with the 10 % derate
     - -0.44
   * - Setup uncertainty
     - -0.4
   * - Capture flop setup and OCV on the clock paths, about
     - -0.35
   * - Left for the read-data path, about
     - 5.2

This is why the read data is registered beside the SRAMs and the recovery
logic works from those registers in the next cycle. The SRAM address and mask
pins carry a 0.04 ns slew limit in their view that no cell meets at the slow
corner. The flow uses a run-time copy of the view without that limit, the
constraints set a maximum transition on those pins, and sign-off lists them
as macro pins with that reason.

10.4 Clock trees and resets
---------------------------

The core tree reaches all sinks, the SRAM clock pins included, with an
insertion delay of at most 3.5 ns, balanced with the neighbouring blocks, and
a skew of at most 0.6 ns. Each receive tree has an insertion delay of at most
3.0 ns and a skew of at most 0.5 ns. Recovery and removal must be met on every
asynchronously reset flop at both corners. The core reset crosses the
channels between the ten macros, and removal at the fast corner works against
the skew of that tree, which is why each region has its own local reset
stage.

Each clock mux is a NAND-NAND of kit cells, because its select is static in
each mode, and its functional NAND and output NAND are placed beside the
functional clock pin. It takes 0.34 ns at the slow corner, against 0.68 ns
for a 2-input multiplexer cell. Each lane's clock gate has a copy on the same
enable in the west strip, which clocks the read side of that port's receive
FIFO.

The lane clock gates are not hung below the leaves. The tree builder makes a
tree for the free core registers from the clock mux, with its trunk nets
routed on met4 and met5. Each gate is placed at the centre of its own
registers, gets its own subtree, and is fed from a tap of the free tree in
the clock's polarity through a feed of its own: a tap cell beside the tap,
and a clkinv_16 repeater every 1.1 mm, with up to two more as delay; the tap
cell is a clkinv_16 when the repeaters are odd in number, else a clkbuf_16.
At about 200 fF a clkinv_16 stage takes 0.2 ns at the slow corner, a
clkbuf_16 0.37 ns. The taps are chosen on placement estimates so that the
gate's registers arrive 0.13 ns before the latest free register, which is
where they land once routed. No tap is taken on the mux output, which drives
the tree's first cell alone: taps there had spread the root net until the
router's repair buffered it. The management registers get delay cells ahead
of their own root, so that they arrive with the core registers in shift mode.

The settings that shape the free tree are given by the pre-tree hook, not
left to the builder's own choice, which had moved from leaves of 15 registers
on clkbuf_8 to 22 on buf_12 between two netlists. They are derived at
ss_100C_1v60:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Value
     - Source
   * - Slew aim at the register clock pins
     - 0.18 ns
     - keeps the pins under 0.15 ns at the typical corner
   * - Load at which the leaf cell, clkbuf_16, reaches 0.18 ns
     - about 100 fF
     - the kit's table: 0.099 ns at 41.6 fF and 0.294 ns at 181 fF
   * - Clock pin of a register
     - 1.66 fF
     - dfxtp_1 and sdfxtp_1
   * - Placed area for each free register
     - about 230 um2
     - 9,613 free registers in 218 occupied squares of 100 um (the tree
       stage logs this figure for each placement)
   * - Wire for each register within a cluster
     - about 11 um, 2.3 fF
     - 0.75 x the square root of 230 um2, at about 0.2 fF/um
   * - Registers on a leaf
     - 20
     - 20 x 4.0 fF is 80 fF, four fifths of the leaf's load, which leaves
       room for the lead wire and for routing above the estimate
   * - Span of a cluster
     - 175 um
     - 20 registers cover 4,600 um2, a square of 135 um half-perimeter; the
       limit lets a cluster follow the rows by a third more
   * - Non-default rule
     - every level above the leaves
     - double width and spacing; the builder's default covers half of them

The levels above the leaves remain the builder's, timed against the data
paths. Built without that timing, with a skew bound, or with a limit on
the distance between buffers it made trees of 10 to 16 levels. Chains of
clkinv_16 built by script take 0.48 ns a millimetre in stages of 480 um at the
tree's slew, against 0.35 ns a millimetre for the builder's stages of 1.4 mm
at 0.40 ns slew, so a scripted top did not come out faster (runs record of
the tree with set leaves).

On the release 1.1 layout the core tree reaches 3.497 ns with 0.460 ns of
skew at the slow corner, SRAM clock pins included, and the receive trees
1.600 to 2.035 ns with at most 0.112 ns of skew (release 1.1 run). Release
1.0 had 3.922 ns, because the builder's own leaves and first branch point
moved with the netlist, taps on the mux output had spread the root net until
the router buffered it, and the gate feeds' clkbuf_16 cells were slow.


11 Throughput and buffer budgets
================================

11.1 Offered load
-----------------

Four ports at 1 Gb/s offer 4 Gb/s, and the output carries one 64-bit word
per core cycle, 5 Gb/s, so the ports offer 80 % of the output. A byte takes
8 ns on the wire, 0.625 core cycles, and a frame of L bytes (destination
address to FCS) takes L + 20 bytes of wire with its preamble, SMD and the
12-byte gap. Preamble, SMD, FCS, gap and the stripped R-tag do not reach the
output, so the share of output cycles in use stays below 80 %.

11.2 Output use
---------------

The output use with all four ports at line rate is 4 w / ((L + 20) x 0.625),
with w the frame's output words. The table below gives it for the frame sizes
that bound it.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 22 28

   * - Frame (bytes)
     - R-tag stripped
     - Output words
     - Wire time (cycles)
     - Output use, 4 ports
   * - 64
     - no
     - 8
     - 52.5
     - 61.0 %
   * - 64
     - yes
     - 7
     - 52.5
     - 53.3 %
   * - 1533
     - no
     - 192
     - 970.6
     - 79.1 %
   * - 1536
     - no
     - 192
     - 972.5
     - 79.0 %
   * - 1536
     - yes
     - 191
     - 972.5
     - 78.6 %

Over all sizes from 64 to 1536 bytes, stripped or not, the highest use is
79.1 %, at 1533-byte frames without a stripped R-tag, and 79.13 % with the
receive clocks at +100 ppm. This is under the goal of 79.9 %. The reader
starts a frame in the cycle of the last read of the frame before, so it is
busy for at most 192 cycles per 970.6, or 79.1 %, and keeps up with the
output.

11.3 Decision rate
------------------

The engine decides once per 4-cycle slot. Minimum frames on all four ports
arrive at one per 52.5 / 4 = 13.1 cycles, which uses 30.5 % of the slots.
Frames of one stream are read in cycle 0 of successive slots after the
previous write, so a burst of one stream is decided at one frame per 4
cycles.

11.4 Unsent-word limit
----------------------

When the count of unsent words falls to 32, at most 13 of them are already in
the output FIFO (8 words) and the read pipeline (5 words), so the reader still
has at least 19 words to read. The next pick reaches the decided queue within
9 cycles (1 for the limit flag, up to 4 to the next pick, 3 to the decision
and 1 to enter the queue), and the reader needs one cycle to start it. The
output therefore never waits for a decision while frames are eligible, and
decisions run no more than 32 words plus one frame ahead of the output.

A discarded frame takes a slot and puts no words on the output. A run of more
than 8 discarded frames in one turn, as when a port's copies of a burst of
minimum frames arrive after their twins, lets the 32 unsent words run out,
and the output is idle for 4 cycles per further discard while other ports
have eligible frames. The output use of section 11.2 counts passed frames
only, so this does not raise it.

11.5 Longest wait
-----------------

The wait of an eligible frame runs from the cycle it becomes eligible to the
first read of its words. While no port has priority, the words picked ahead
of it are at most:

* when it is the next frame of its port and the other ports' turns come
  first, 32 older unsent words, the rest of the current turn and two more
  full turns, 32 + 3 x 192 = 608 words,
* when it just missed its own port's full turn, 32 + 192 + 3 x 192 = 800
  words.

The reader starts a frame in the cycle of the last read of the frame before
(section 11.2), so each frame ahead costs it at most 1 cycle beyond its output
words, for the stored word that a strip removes. With maximum frames the
waits are 608 + 4 = 612 cycles (7.8 us) and 800 + 5 = 805 cycles (10.3 us).
The earlier figure of 764 cycles counted one frame of each other port after
the one in service (4 x 191 words) and no decided frames ahead, but without a
limit on unsent words the decided queue alone could put 8 x 192 = 1536 words
ahead of a newly eligible frame.

A ranked port (section 5.2) ends the current turn at the next pick, so when
it is the only one it waits for the words already decided, at most 32 + 192 =
224 words, and the pick sees its rank 2 to 3 cycles after the count that sets
it. With several ranked ports, each waits in addition for the turns of those
ranked before it, at most 192 words each, and the last of n ports that each
wait with a maximum frame has 32 + 192 + (n - 1) x 192 words ahead. A port
with priority that is not ranked waits for the current turn, the turns of the
ranked ports and the priority turns before its own. A port without priority
waits, beyond the figures above, for the priority turns taken before its own.
Each of them serves the backlog of a port under pressure, which is small for
a port of short frames (5 descriptors, about 40 words) and up to 64 pages in
the cases of section 11.8.

An express frame behind a passed-over preemptable frame W waits longer than
the figures above, because W starts its port's next turn under pressure.
When the port is under pressure already at the pick that ends the turn that
passed W over, W takes the next turn and the turn after it goes to the same
port. The express frame then waits for the current turn and W, 32 + 2 x 192
= 416 words, when no other port has priority, and each other port with
priority at those picks adds its turn. When the pressure comes only by the
pick that starts the port's next round-robin turn, an express frame E2 that
missed the current turn waits for that turn, the turns of the three other
ports and W, 192 + 3 x 192 + 192 = 960 words, about 975 cycles (by hand).
This is above the 805 cycles of a wait without priority, but the port holds
at most 10 descriptors then, so no frame is lost. The priority owed after W
lapses when a ranked port or another port with priority takes the pick that
starts the next turn (section 5.2). E2 then waits for the words decided
before, that port's turn and the round-robin turns of the three other
ports, 224 + 192 + 3 x 192 = 992 words, about 1000 cycles (by hand). A port
that is under pressure and still receiving is ranked, and it then waits as a
ranked port does.

11.6 Buffer budget
------------------

The buffer of a port is fullest when its next frame F is a maximum express
frame that preempted a maximum preemptable frame P after P's first fragment,
and F waits the 612 cycles of section 11.5. The wire then carries
612 x 1.6 = 979 bytes during the wait, which fill the buffer as below. P's
first fragment is 1472 bytes, because 802.3br keeps the final fragment at 64
bytes or more.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Contents
     - Bytes stored
     - Pages
   * - P, complete once its final fragment arrives
     - 1532
     - 24
   * - F, maximum express frame
     - 1532
     - 24
   * - Wire during the wait: gap (12), P's final fragment (8 + 60 + 4), gap
       (12), preamble (8), then the next frame
     - 875
     - 14
   * - Total of 64 pages
     -
     - 62

A final fragment shorter than 802.3br allows, which the block does not
check, moves bytes from P to the next frame and gives 63 pages. Without a
preempted frame the same wait needs F and 959 bytes of the next frame,
24 + 15 = 39 pages.

The table is the round-robin case. Under the pressure rule the port holds 48
pages once the first word of P's final fragment is written, about 20 cycles
after F becomes eligible, and is ranked 2 to 3 cycles later. The next pick
ends the current turn, and F follows the words already decided, at most 224.
F then waits at most about 250 cycles (23 to be ranked, 224 words and a few
idle cycles of the reader), during which 400 bytes of wire arrive: 104 of
gaps, preamble and P's final fragment, and 296 of the next frames. Minimum
frames take 4 pages of that and frames of 69 bytes 7, so the port holds 55
pages after a wait of 250 cycles. The fourth 69-byte frame takes its second
page about 28 cycles later, and the model of the arbitration reaches 56
pages at its worst timing (runs record of the pressure cases), so the
budget is 56 pages.

In the earlier organisation of 32 pages of 16 words, the same case needed
12 pages for P, 12 for F and 10 for the 153 words that arrived in the 764
cycles then assumed, 34 of 32 pages. That earlier budget of 22 of 32 pages
left the preempted frame out. Pages of 8 words halve the waste of a frame's
last page, the unsent-word limit bounds the wait, and the reader frees each
page as soon as it has been read.

11.7 Descriptors
----------------

A minimum frame (64 bytes) takes 52.5 cycles of wire. When such a frame is
the next of its port and the other ports send maximum frames, it waits at most
612 cycles and is read 9 cycles later, and in that time 12 more frames arrive,
the last still open. The port then holds 13 of its 16 descriptors, or 14 with
an open preemptable frame. With frame-by-frame round robin a round of three
maximum frames (about 580 cycles) brought 11 short frames and sent one, so
the short frames' queue grew by 10 per round and the descriptors ran out in
the second round. With the turn quantum a port sends up to 24 minimum frames
in one turn, more than arrive in a round.

When short frames follow a long frame L of their own port, the port is under
pressure once L and four short frames hold 5 descriptors, about 177 cycles
after L became eligible, because a frame takes its descriptor at its first
word. L is then picked after the words already decided, at most 224, and
read by about 177 + 224 + 192 + 5 = 598 cycles. The port stays ranked and
takes the next turn as well when no other port is ranked before it, so the
short frames leave right after L, and the port holds at most 13 of 16
descriptors. A long preemptable frame L passed over once behind an express
frame E of up to 160 words leaves in the port's next turn under pressure, and
the short frames behind it leave in the turn after. With E, L and the short
frames the port then holds at most 15 of 16. These bounds were derived with
a whole turn ahead of the ranked port, and ending that turn early only
shortens the waits.

11.8 Limits of the budgets
--------------------------

The round-robin order alone leaves three cases outside the budgets above. The
pressure rule covers each when its port is the only one under pressure:

* Page waste. A frame of 65 to 72 stored bytes takes 2 pages for 89 to 96
  bytes of wire. If F of section 11.6 waited 612 cycles with such frames
  behind it while P is still open, the port would need 69 pages. Under
  pressure F waits at most about 250 cycles and the port holds at most 56.
* Short frames behind a long frame of their own port. A frame of 185 or more
  output words leaves less than 8 words of its turn, so the short frames
  behind it wait for the port's next turn. In round-robin order alone, with
  each other port sending maximum frames, 32 + 7 x 192 = 1376 words could
  stand ahead of the first short frame, and minimum frames would need 27
  descriptors. Under pressure the port takes the turn after the long
  frame's, and holds at most 13 descriptors (section 11.7).
* Express priority within a port. A long preemptable frame that does not fit
  after the express frame at the start of each turn would wait for as long
  as express frames keep coming, while the frames behind it fill the buffer.
  Under pressure it is passed over once, and the short frames behind it need
  at most 15 descriptors.

Each case has a longest wait of its key frame that its port survives alone,
from the frame's eligibility to its first read, with 69-byte frames behind F,
64-byte frames behind L and W, and a 64-byte express frame E ahead of W. The
table below gives these waits from the model of the arbitration (runs record
of the pressure cases).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Key frame
     - Longest wait (cycles)
   * - Page waste
     - F
     - 479
   * - Own long frame
     - L, then its first short frame
     - 599, 835
   * - Express wait
     - W
     - 915

When several ports are in these cases at once, their key frames of 192 words
leave one after another, and in any order the last of n key frames that
become eligible together waits for the other n - 1. An arbitration that keeps
the output busy may also have decided up to 32 + 192 words just before,
because it cannot foresee an eligibility. Three ports in the page-waste case
thus put 224 + 2 x 192 = 608 words ahead of the last F, about 611 cycles
against the 479 it survives, and four put at least 3 x 192 = 576 words ahead
of it even with nothing decided before, so both drop frames under any
arbitration. A page-waste port loses about one frame per 56 cycles beyond
the 479, so the last F of three ports can lose up to 3 frames (by hand). The
model, whose worst timing put 549 words ahead of it, lost 2. Two ports in the page-waste case put at most 224 + 192 = 416
words ahead of the second F, about 465 cycles with the lag of the rank and
the reader's idle cycles, because the ranking of section 5.2 ends the current
turn. A whole current turn of short frames, as the earlier rule allowed,
could make it about 500 cycles. These 416 words bound the wait of F alone.
When P's final fragment follows F, as in section 11.6, and P is eligible
before F leaves, P does not fit in F's turn and is passed over. It then
starts the port's next turn and fills its quantum, so the 69-byte frames
behind it wait for the turn after, and P and those frames can take all 16
descriptors. P is then W of the express-wait case with an E of 192 words
(below), and two such ports lose at most 4 frames each, 8 in all (by hand).

The same 608 words stand ahead of the last key frame when two ports are in
the page-waste case and one in the own-long-frame case. F survives 479 cycles
and L 599, so this set also drops frames under any arbitration, and when L
leaves last its port runs out of descriptors (by hand). The model held the
set at 16 descriptors with 62 cycles of margin in its demand bound (runs
record of the pressure cases), but the 12 cycles by which L overruns lie
within the error of the model's lags.

The express-wait case depends on the size of the express frame E ahead of W,
which is a 64-byte frame in the model. When two ports each hold an express
frame E of 160 words that preempted W, with 64-byte frames behind W at line
rate and the other ports sending maximum frames, each W must follow its own
E, because a turn takes express frames first and passes W over only once.
With a 192-word frame of another port decided just before, the last W has at
least 224 + 160 + 160 + 192 = 736 words ahead of it in any order, while it
must be read by about 613 cycles. About 5 frames are lost, and losses start
once both E are about 95 words or longer (by hand). Under the ranking of
section 5.2, neither port is yet under pressure at the first choice after
that frame, so a round-robin turn of another port can put 192 more words
ahead of the last W, 928 in all. Each port can then lose up to 6 frames and
the two up to 12 (by hand, 5 and 4 in the bench's run). The counts for E of
192 words below leave that turn out. With E of 192 words, as
when a maximum express frame M cuts a long frame L with short frames behind
it, the last of n such ports has at most 224 + (2n - 1) x 192 words ahead of
its W, 800, 1184 and 1568 words for two, three and four ports. A port loses
one 64-byte frame per 52.5 cycles beyond the 613, so each port loses at most
4, 11 and 19 frames and the set at most 8, 33 and 76 (by hand).

With the other ports sending maximum frames and a 64-byte E, the model, whose
page-waste ports send P's final fragment after the 69-byte frames, holds
every set of two ports in these cases, and of three ports the sets of page
waste with express wait twice, own long frame with express wait twice, and
express wait three times. Their fullest ports reach 62 pages (two ports in
the page-waste case) and 16 descriptors. A mix with a longer E on a single
express-wait port was not modelled.

The sets in the table below can still drop frames, counted in ``RX_DROPS`` of
the port named. The counts are the model's at the worst timing it found
unless marked by hand. The last column says whether an arbitration that
keeps the requirements (express first within a port's turn, whole frames and
at most 32 unsent words) can hold the set. It reads "none" where the words
ahead of the last key frame, or a negative margin in the model's demand
bound with 225 cycles decided, rule out every order, and "open" where
neither settles it.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Ports under pressure at once
     - Frames dropped
     - Figure
     - Held by a rule
   * - Three, all in the page-waste case
     - 2 in the model, up to 3 by hand, on the port whose F leaves last
     - 608 words ahead of the last F (by hand), 64 pages
     - None
   * - Three: page waste twice, own long frame
     - Up to 3 by hand, on the port whose key frame leaves last
     - 608 words ahead of the last key frame (by hand), 64 pages or 16
       descriptors
     - None
   * - Two or more in the express-wait case, with E of about 95 words or
       more
     - Up to 12 with two ports and E of 160 words; with E of 192 words at
       most 8, 33 and 76 for two, three and four ports (by hand)
     - 736 to 928 words ahead of the last W with E of 160 words, 800 to
       1568 words with E of 192 words (by hand)
     - None
   * - Two in the page-waste case, with P passed over behind F
     - Up to 4 on each port, 8 in all (by hand, as the express-wait case with
       E of 192 words)
     - 800 words ahead of the last P (by hand), 16 descriptors
     - Open, the 69-byte frames behind P are express and could leave first
   * - Three: page waste twice, express wait
     - Up to 1, on the express-wait port
     - 16 descriptors
     - Open, the clairvoyant arbiter of the model held it
   * - Three: page waste, own long frame twice
     - Up to 1, on an own-long-frame port
     - 16 descriptors
     - Open, the clairvoyant arbiter held it
   * - Three: page waste, own long frame, express wait
     - Up to 3, on the own-long-frame and express-wait ports
     - 16 descriptors
     - Open, the clairvoyant arbiter held it
   * - Three: own long frame three times
     - Up to 1, on an own-long-frame port
     - 16 descriptors, demand margin of -8 cycles
     - Open, the margin lies within the error of the model
   * - Three: own long frame twice, express wait
     - Up to 1, on an own-long-frame port
     - 16 descriptors
     - Open, the clairvoyant arbiter dropped a frame as well
   * - Four, any mix
     - Up to 8, on any of them
     - At least 576 words ahead of the last key frame
     - None, except open for the five sets with one or two page-waste ports
       and an express-wait port

A frame that finds no page or descriptor is dropped whole and counted in
``RX_DROPS`` of its port. It never reaches the output, and because the
arbiter sees it only as a frame that never becomes eligible, it changes
neither the order nor the buffers of the other ports.

11.9 Measured figures
---------------------

The testbench prints the figures below as ``FIGURE`` lines. The limits hold
the bounds of the first four as goals, and each run fails on its own bounds.
The measured column is from the bench check of the final sign-off run (runs
record of the final sign-off).

.. list-table::
   :header-rows: 1
   :widths: 26 38 10 10 16

   * - Figure
     - Meaning
     - Bound
     - Measured
     - Run
   * - ``offered_load_pct``
     - Receive rate offered, as a share of line rate on all four ports
     - >= 99
     - 100
     - ``+test=workload``
   * - ``out_busy_pct``
     - Share of core cycles with an output transfer
     - <= 79.9
     - 49.69
     - ``+test=workload``
   * - ``dropped_frames``
     - Frames dropped for lack of space or missing at the output
     - 0
     - 0
     - ``+test=workload``
   * - ``rcvy_interval_cycles``
     - Longest interval between decisions while frames of one stream are
       eligible and the decided queue has room, in a burst of 16 frames each
       sent on two ports
     - <= 4
     - 4
     - ``+test=back_to_back``
   * - ``peak_pages_port0`` to ``peak_pages_port3``
     - ``PAGE_PEAK`` of each port after the long-wait patterns
     - <= 64
     - 44, 45, 45, 50
     - ``+test=long_wait``
   * - ``dropped_frames_long_wait``
     - Frames dropped or missing in the long-wait patterns
     - 0
     - 0
     - ``+test=long_wait``
   * - ``dropped_frames_page_waste``, ``peak_pages_page_waste_port0``
     - Frames dropped or missing, and ``PAGE_PEAK`` of port 0, with frames of
       69 to 92, 133 to 147 and 197 to 205 bytes behind F of section 11.6
     - 0, <= 57
     - 0, 54
     - ``+test=page_waste``
   * - ``dropped_frames_own_long_frame``, ``frames_held_peak_own_long_frame_port0``
     - Frames dropped or missing, and frames of port 0 held in the block,
       with 64-byte frames behind a long frame of their own port
     - 0, <= 16
     - 0, 13
     - ``+test=own_long_frame``
   * - ``dropped_frames_express_wait``, ``frames_held_peak_express_wait_port0``
     - Frames dropped or missing, and frames of port 0 held in the block,
       with an express frame at the start of every turn of a port with a
       waiting preemptable frame
     - 0, <= 16
     - 0, 12
     - ``+test=express_wait``


12 Sizes
========

12.1 Receive FIFO depth
-----------------------

``RX_FIFO_DEPTH`` is the block's sizing parameter. It is 4, 8 or 16, a power
of two, so that the Gray pointer changes one bit at its wrap as at the other
steps. The depth does not change throughput. The front end writes a word at
most once per 4 receive clocks (64 ns), with two writes closer together only at
a frame's end. In the write side's view an entry stays in use for at most
about 176 ns:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ns
   * - Write pointer through four core stages
     - 64.0
   * - Lane holding the word for a lookup grant, up to 4 cycles
     - 51.2
   * - Read
     - 12.8
   * - Read pointer through two receive stages
     - 48.0
   * - Total
     - 176.0

That is 2.75 write intervals, so at most 3 entries are in use, and even a
depth of 4 does not fill. The depth is therefore chosen for area alone, by
trial synthesis at 4, 8 and 16 before the outline is fixed, as the depth that
brings the cell count nearest 37,000. The trial gave 54,581 cells at depth 4,
57,785 at 8 and 65,279 at 16 (runs record of the trial synthesis), so the
depth is 4. An entry is 72 bits in each of four FIFOs, and each step of 8
entries moves about 6,900 cells (0.12 mm2), which would move the starting
utilization by about 1.8 points if the depth were changed after the outline.

12.2 Fixed sizes
----------------

The sizes below are fixed in the RTL package, except the FIFO depth, which is
set at the top level.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Parameter
     - Value
     - Reason
   * - ``RX_FIFO_DEPTH``
     - 4
     - Cell count nearest 37,000 (section 12.1)
   * - ``PAGES``, page size
     - 64, 8 words
     - 4 KB per port, buffer budget of section 11.6
   * - ``DESCRIPTORS``
     - 16
     - Short frames of section 11.7
   * - ``QUANTUM_WORDS``
     - 192
     - One maximum frame per turn, section 5.2
   * - ``UNSENT_LIMIT``
     - 32
     - Output continuity and the wait of section 11.4
   * - ``DECIDED_DEPTH``
     - 8
     - Decided frames in pick order
   * - ``OUT_FIFO_DEPTH``
     - 8
     - Read data in flight from the SRAM
   * - ``MIN_STORED``, ``MAX_STORED``
     - 60, 1532
     - Frames of 64 to 1536 bytes without the FCS
