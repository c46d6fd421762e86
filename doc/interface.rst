.. =============================================================================
.. interface.rst - Pins, registers and cycle behaviour of frer
.. =============================================================================

==========================
Clatskanie-FRER interfaces
==========================

The block ``frer`` takes 16-bit PCS data from four ring ports, each on its own
receive clock, and gives one 64-bit frame output on the core clock. Between the
two it asks a shared classifier for the stream handle of each frame and drops
the redundant copies of each stream. A register port on the management clock
holds the configuration and the counters. What is seen at the pins and in the
registers is specified here, and the design behind it in the Clatskanie-FRER
specification.


1 Ports
=======

1.1 Port list
-------------

The ports are listed below by die edge, with N = 0 to 3 for the receive ports.
The budget is the input or output delay that the block meets, in ns, at a
minimum delay of 0 ns. Receive and scan budgets count from the clock pin, and
all other budgets from the mean clock arrival at the registers of their domain.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 54

   * - Name
     - Dir
     - Width
     - Clock
     - Budget
     - Function
   * - ``rxN_clk``
     - in
     - 1
     -
     -
     - Receive clock of port N from its PCS, 62.5 MHz ±100 ppm. It stops
       while the link is down.
   * - ``rxN_data``
     - in
     - 16
     - rxN_clk
     - 7.2
     - Two PCS bytes. Bits [7:0] hold the earlier byte on the wire.
   * - ``rxN_ctrl``
     - in
     - 2
     - rxN_clk
     - 7.2
     - Byte valid flags, bit 0 for ``rxN_data[7:0]`` and bit 1 for
       ``rxN_data[15:8]``.
   * - ``rxN_err``
     - in
     - 1
     - rxN_clk
     - 7.2
     - Receive error. High on any word of an mPacket marks it bad.
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 78.125 MHz (12.8 ns).
   * - ``lkup_valid``
     - out
     - 1
     - core_clk
     - 8.3
     - Lookup request, high for one cycle per request.
   * - ``lkup_da``
     - out
     - 48
     - core_clk
     - 8.3
     - Destination address of the frame. The first byte on the wire is in
       bits [47:40].
   * - ``lkup_vid``
     - out
     - 12
     - core_clk
     - 8.3
     - VLAN ID of the frame, 0 when the frame has no VLAN tag.
   * - ``lkup_port``
     - out
     - 2
     - core_clk
     - 8.3
     - Receive port of the frame.
   * - ``lkup_hit``
     - in
     - 1
     - core_clk
     - 8.3
     - Stream found, sampled 4 cycles after the request.
   * - ``lkup_handle``
     - in
     - 8
     - core_clk
     - 8.3
     - Stream handle, sampled with ``lkup_hit``.
   * - ``out_valid``
     - out
     - 1
     - core_clk
     - 5.8
     - Output word valid.
   * - ``out_data``
     - out
     - 64
     - core_clk
     - 5.8
     - Output word. Byte k of the word is in bits [8k+7:8k].
   * - ``out_bytes``
     - out
     - 4
     - core_clk
     - 5.8
     - Number of valid bytes in the word, 1 to 8, counted from byte 0.
   * - ``out_sop``
     - out
     - 1
     - core_clk
     - 5.8
     - First word of a frame.
   * - ``out_eop``
     - out
     - 1
     - core_clk
     - 5.8
     - Last word of a frame.
   * - ``out_ready``
     - in
     - 1
     - core_clk
     - 5.8
     - The receiver takes the word in this cycle.
   * - ``mgmt_clk``
     - in
     - 1
     -
     -
     - Management clock, 25 MHz (40 ns). It is also the scan clock in shift
       mode.
   * - ``reg_req``
     - in
     - 1
     - mgmt_clk
     - 20
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - mgmt_clk
     - 20
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 10
     - mgmt_clk
     - 20
     - Word address.
   * - ``reg_wdata``
     - in
     - 32
     - mgmt_clk
     - 20
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - mgmt_clk
     - 20
     - Register acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - mgmt_clk
     - 20
     - Read data, valid while ``reg_ack`` is 1 after a read.
   * - ``chip_rst_n``
     - in
     - 1
     - async
     -
     - Chip reset, active low.
   * - ``link_up``
     - in
     - 4
     - async
     -
     - Bit N is 1 while the link of port N is up.
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - 1 in shift mode, 0 in functional mode.
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in shift mode, 0 in functional mode.
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - 20
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - 20
     - Scan chain outputs. They are tied low until the chains are inserted.

The inputs are driven by a ``sky130_fd_sc_hd__buf_2`` each, and each output
drives a load of 20 fF.

1.2 Clocks and modes
--------------------

The block has five functional clocks, all asynchronous to each other, and one
scan clock. The table below gives each clock, the pin it enters on and its
period.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Clock
     - Pin
     - Period (ns)
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 12.8
     - func
   * - ``rx0_clk`` to ``rx3_clk``
     - ``rxN_clk``
     - 15.998
     - func (62.5 MHz + 100 ppm)
   * - ``mgmt_clk``
     - ``mgmt_clk``
     - 40
     - func
   * - ``scan_clk``
     - ``mgmt_clk``
     - 40
     - shift

In the functional mode ``scan_mode`` and ``scan_en`` are both 0. In the shift
mode both are 1, all clock roots take ``mgmt_clk``, the resets inside the
block is held inactive, ``chip_rst_n`` and ``link_up`` have no effect, and the
chains shift on the rising edge of ``mgmt_clk``. The remaining sections
describe the functional mode.


2 Receive interface
===================

2.1 Words and mPackets
----------------------

Each receive port samples ``rxN_data``, ``rxN_ctrl`` and ``rxN_err`` on the
rising edge of ``rxN_clk``. The byte valid flags give the word's kind as
below.

======== =====================================================================
ctrl     Word
======== =====================================================================
``00``   Idle. It ends the mPacket under way.
``11``   Two bytes, ``rxN_data[7:0]`` first.
``01``   One byte in ``rxN_data[7:0]``. Allowed only as the last word of an
         mPacket, which then has an odd length.
``10``   Format error. The mPacket is bad.
======== =====================================================================

An mPacket is a run of words with a nonzero ``rxN_ctrl``, ended by an idle
word. The PCS aligns its start, so the first word carries the first two
preamble bytes. At least one idle word separates two mPackets. The block needs
no more, although a line at full rate leaves 12 bytes (6 words) between them.
An mPacket is bad if ``rxN_err`` is high on any of its words or if it holds a
format error.

2.2 Preamble and SMD
--------------------

The first 8 bytes of an mPacket are its preamble and start mPacket
delimiter (SMD). They give the mPacket's kind, as listed below, where n is the
frame count and m the fragment count, both 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Kind
     - Bytes 0 to 7
   * - Express frame
     - 7 x ``0x55``, then SMD-E ``0xD5``.
   * - Start fragment of a preemptable frame
     - 7 x ``0x55``, then SMD-S of frame count n: ``0xE6``, ``0x4C``, ``0x7F``
       or ``0xB3`` for n = 0, 1, 2 or 3.
   * - Continuation fragment
     - 6 x ``0x55``, then SMD-C of frame count n: ``0x61``, ``0x52``, ``0x9E``
       or ``0x2A`` for n = 0 to 3, then the fragment count byte for m:
       ``0xE6``, ``0x4C``, ``0x7F`` or ``0xB3`` for m = 0 to 3.
   * - Verify or respond
     - 7 x ``0x55``, then SMD-V ``0x07`` or SMD-R ``0x19``. Ignored and not
       counted, also when ``rxN_err`` marks it bad or its check word is
       wrong.
   * - Anything else
     - Ignored and counted as one error.

The kind is read from bytes 0 to 7 even when ``rxN_err`` marks the mPacket
bad, so a bad start fragment aborts the open frame and then its own. A format
error word among those bytes puts the mPacket under anything else, which
leaves the open frame open.

Data bytes follow the preamble. The last 4 bytes of each mPacket are its
check word, sent least significant byte first.

2.3 Check words
---------------

The FCS is the Ethernet CRC-32 over the frame bytes from the first byte of
the destination address on, complemented. For a preemptable frame it covers
the data bytes of all its fragments as one frame. An express frame and the last
fragment of a preemptable frame end with the FCS. The other fragments end with
an mCRC, which is the value that the FCS would have if the frame ended after
the bytes received so far, XOR ``0x0000FFFF``. A fragment whose check word is a
good FCS closes its frame, and one whose check word is a good mCRC leaves it
open. The receiver keeps one running CRC for the express frame and one for the
open preemptable frame, which survives any express frames between its
fragments. An mPacket with fewer than 4 bytes after its first 8 has no check
word and counts as a bad check word.

2.4 Fragment rules
------------------

Express frames are not fragmented and can arrive between the fragments of a
preemptable frame. The fragments of a preemptable frame follow these rules:

* The first continuation after a start fragment carries fragment count 0, and
  each further continuation the next count modulo 4.
* A continuation carries the frame count of its start fragment.
* A continuation with a wrong frame or fragment count, or with no preemptable
  frame open, is an error. It aborts the open preemptable frame, if any, and
  the mPacket is ignored.
* A start fragment that arrives while a preemptable frame is open aborts the
  open frame as an error, and then opens its own frame.
* A fragment whose check word is neither a good mCRC nor a good FCS aborts the
  preemptable frame as an error.

An express frame whose check word is not a good FCS is dropped as an error. A
bad mPacket is an error and aborts the frame that it belongs to.

2.5 Frame sizes and counters
----------------------------

A frame counts from its destination address to its FCS, over all its
fragments, and is accepted at 64 to 1536 bytes. It is stored without the FCS,
at 60 to 1532 bytes. The receive counters of each port count as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Counted in
   * - Frame stored whole with a good FCS
     - ``RX_FRAMES(N)``
   * - Error: bad check word, unknown SMD, wrong frame or fragment count,
       continuation without an open frame, start fragment while a frame is
       open, bad mPacket
     - ``RX_ERRORS(N)``, once per error
   * - Frame shorter than 64 bytes with a good FCS, or longer than 1536
       bytes that no error ends before its 1540th byte (see below)
     - ``RX_DROPS(N)``
   * - Frame that found no free descriptor at its start, or no free page
       later
     - ``RX_DROPS(N)``, when its last word arrives
   * - Verify or respond mPacket
     - not counted
   * - Open frame discarded by a link loss (section 6.2) and not yet counted
       as too long, or mPacket ignored while the port rejoins
     - not counted

A frame longer than 1536 bytes is counted in ``RX_DROPS(N)`` once its 1536th
byte and the 4 bytes after it in its mPacket have been received on words
without ``rxN_err`` or a format error, and the rest of it is discarded; one of
1537 to 1539 bytes with a good FCS is counted when its last word arrives. A
link loss 12 or more receive edges later leaves it counted, and an error that
ends it after that also counts in ``RX_ERRORS(N)``. A frame that an error ends
before then, which includes every frame of 1537 to 1539 bytes that ends in an
error, counts only in ``RX_ERRORS(N)``, as does a frame shorter than 64 bytes
that ends in an error.

A frame is only ever forwarded once it is stored whole with a good FCS, so a
dropped or aborted frame never reaches the output.

2.6 Rejoin after a reset
------------------------

The receive logic of port N is reset while ``chip_rst_n`` or ``link_up[N]`` is
low, and it ignores the port's pins during that time. The reset ends on the
second rising edge of ``rxN_clk`` after both are high. The port then counts 16
cycles of ``rxN_clk``, waits for its core lane to be ready, and hunts for an
mPacket start, which is a word with a nonzero ``rxN_ctrl`` after an idle word.
An mPacket already under way is ignored and not counted. The port has rejoined
when the first mPacket start is found.

The core lane is ready 7 to 8 core cycles after ``link_up[N]`` rises, once it
has finished the flush of section 6.2. An mPacket whose first word comes 32 or
more cycles of a running ``rxN_clk`` after ``link_up[N]`` rises, and after an
idle word, is therefore received, and the port's next whole frame with it.


3 Lookup interface
==================

The block asks the classifier once for each frame that reaches 16 bytes,
with or without an R-tag. A shorter frame gets no lookup and is dropped for
its size. ``lkup_valid`` for the frame rises within 24 core cycles (307.2 ns)
after the frame's 16th byte and the 4 bytes after it in its mPacket (or the
mPacket's end) have been sampled at the pins. The front end writes the word
that holds bytes 8 to 15 into the receive FIFO 3 receive edges later (48 ns),
the lane reads it at most 5 core cycles after that and registers the request
in the next cycle, and the round robin over the ports issues the request
within 4 more cycles, 176 ns in all. The bound leaves the rest for a request
register still held by the previous frame.

A request is one core cycle n with ``lkup_valid`` high. In that cycle
``lkup_da`` holds the destination address with byte 0 of the frame in bits
[47:40] and byte 5 in bits [7:0], ``lkup_vid`` holds the low 12 bits of bytes
14 and 15 (byte 14 high) when bytes 12 and 13 are ``0x81 0x00`` and 0
otherwise, and ``lkup_port`` holds the receive port. These outputs are not
defined while ``lkup_valid`` is low.

The classifier answers in cycle n+4. The block samples ``lkup_hit`` and
``lkup_handle`` at the rising edge that ends cycle n+4 and ignores them in
every other cycle. Requests can come in consecutive cycles, one per cycle, so
the classifier must take one request and give one answer per cycle. A
port has at most one request outstanding, so two requests with the same
``lkup_port`` are at least 4 cycles apart, and the requests of one port follow
the order of its frames.

The handle is used only when the frame carries an R-tag and ``lkup_hit`` is 1.
Such a frame goes through recovery under that handle, and any other frame
passes unchanged and is counted in ``RCVY_TAGLESS``. An answer for a frame
that was aborted in the meantime is dropped.


4 Output interface
==================

4.1 Handshake
-------------

A word is transferred at a rising edge of ``core_clk`` at which ``out_valid``
and ``out_ready`` are both 1. While ``out_valid`` is 1 and ``out_ready`` is 0,
``out_valid``, ``out_data``, ``out_bytes``, ``out_sop`` and ``out_eop`` hold
their values. ``out_ready`` may be low for any number of cycles, in any word
of a frame. ``out_valid`` can be low between any two words, inside a frame as
well as between frames, and the receiver must not depend on gaps or on their
absence. With ``out_ready`` held high from 16 cycles before a frame's first
word is transferred until its last, the block gives one word per cycle within
that frame, and the output can carry the full offered load. An idle cycle
inside a frame needs ``out_ready`` low at least 7 cycles before it
(specification, section 6).

4.2 Frame format
----------------

An output frame is the stored frame, from the destination address to the last
payload byte, without an FCS, since the egress MAC appends a new one. When
the frame carries an R-tag and its lookup hit, the 6 bytes of the R-tag
(EtherType ``0xF1C1``, 2 reserved bytes and the sequence number) are removed
and the bytes after it close up. The R-tag starts at byte 12, or at byte 16
behind a VLAN tag, which is kept. Any other frame leaves unchanged. An output
frame is therefore 54 to 1532 bytes long, in 7 to 192 words.

All words but the last carry 8 bytes. The last carries 1 to 8, given by
``out_bytes``, and its bytes above ``out_bytes`` are 0. ``out_sop`` is 1 on
the first word and ``out_eop`` on the last, and both are 0 on the others. A
frame's words are not interleaved with another frame's.

4.3 Frame order
---------------

A frame that passes recovery is sent once, and a discarded frame is not
sent. Passed frames leave in the order in which they were picked for
recovery, which the arbitration of the specification (section 5) sets:

* The frames of one port and one class (express or preemptable) are picked in
  the order in which they were completed.
* At one pick of a port, an eligible express frame goes before an eligible
  preemptable frame, except at the first pick of a turn that serves a
  passed-over preemptable frame of a port under buffer pressure.
* The order between frames of different ports follows the round robin, its
  turn quantum and the priority of ports under buffer pressure. A check of the
  output must not depend on it beyond the rules above.

Vector recovery is applied in pick order, so within one stream the output
order is the pick order of the stream's frames.


5 Register interface
====================

5.1 Handshake
-------------

The register port uses a four-phase handshake on ``mgmt_clk``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
   write, ``reg_wdata``, and holds all four stable until it sees ``reg_ack``
   high.
2. The block performs the access in the core domain and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid from the edge that raises ``reg_ack``
   until ``reg_ack`` falls.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

The request crosses into the core domain through a two-stage synchronizer and
the acknowledge crosses back the same way. Counting from the edge that first
samples ``reg_req`` high, ``reg_ack`` rises 4 to 6 cycles later, and it falls 4
to 6 cycles after the edge that first samples ``reg_req`` low. A master must
wait on ``reg_ack`` and not on a cycle count. A read returns the register's
value in the core cycle in which the access is performed, and a write takes
effect in that cycle.

A read whose request is first sampled 30 or more core cycles (384 ns) after
an mPacket's last word at the pins sees that mPacket counted. The receive
counters take an mPacket's events at most 214.4 ns after its last word at the
pins, in the slowest case of section 6.2, and the access is performed at
least 52.8 ns (one management and one core cycle) after the edge that first
samples ``reg_req``.

5.2 Register map
----------------

The registers are 32 bits wide at word addresses. Addresses not listed read 0
and ignore writes. Writes to read-only registers are ignored, and the
write-only register reads 0. Bits above a register's field read 0 and are
ignored on a write. Counters are 32 bits and wrap. The registers are reset by
``chip_rst_n`` only.

.. list-table::
   :header-rows: 1
   :widths: 13 22 12 13 40

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x46524552``
     - Block identifier.
   * - ``0x001``
     - ``HIST_LEN``
     - RW [5:0]
     - 32
     - History length of vector recovery, 1 to 32. A value of 0 reads back 0
       and acts as 1, and a value above 32 acts as 32.
   * - ``0x002``
     - ``TICK_PRESCALE``
     - RW [19:0]
     - 78124
     - Core cycles per tick minus one. The reset value gives a tick of 1 ms.
   * - ``0x003``
     - ``RCVY_TIMEOUT``
     - RW [10:0]
     - 1000
     - Recovery timeout in ticks, 1 to 2047. 0 turns the timeout off.
   * - ``0x004``
     - ``STREAM_RESET``
     - WO [7:0]
     - 0
     - A write resets the stream whose handle is written, so that its next
       frame is taken as its first.
   * - ``0x005``
     - ``LINK_STATUS``
     - RO [7:0]
     - 0
     - Bit N: the core has seen the link of port N up. Bit 4+N: the core
       lane of port N is ready.
   * - ``0x010`` + 4N
     - ``RX_FRAMES(N)``
     - RW
     - 0
     - Good frames stored on port N.
   * - ``0x011`` + 4N
     - ``RX_ERRORS(N)``
     - RW
     - 0
     - Receive errors on port N (section 2.5).
   * - ``0x012`` + 4N
     - ``RX_DROPS(N)``
     - RW
     - 0
     - Frames dropped on port N for their size or for lack of a descriptor or
       page. A frame finds no room only while several ports are under buffer
       pressure at once, in the sets listed in the Clatskanie-FRER
       specification, section 11.8. These are three ports in the page-waste
       case, or two in it with one in the own-long-frame case (up to 3
       frames, the last key frame waits 608 words), two or more ports in the
       express-wait case with express frames of about 95 words or more
       ahead of the waiting frame (up to 12 frames with two ports and
       160-word express frames, at most 8, 33 and 76 with two, three and
       four ports and 192-word express frames), two ports in the page-waste
       case whose P is passed over behind F (at most 8, as in the
       express-wait case with 192-word express frames), five
       other mixes of three ports with a long frame waiting on each (up to 3
       frames, 16 descriptors in use) and four ports in any mix (up to 8
       frames).
   * - ``0x013`` + 4N
     - ``PAGE_PEAK(N)``
     - RW [6:0]
     - 0
     - Largest number of buffer pages in use on port N, 0 to 64. A write sets
       it, and a write of 0 restarts the measurement.
   * - ``0x020``
     - ``RCVY_PASSED``
     - RW
     - 0
     - Frames passed by vector recovery.
   * - ``0x021``
     - ``RCVY_DISCARDED``
     - RW
     - 0
     - Frames discarded by vector recovery, duplicates and rogues.
   * - ``0x022``
     - ``RCVY_OUT_OF_ORDER``
     - RW
     - 0
     - Frames passed out of order.
   * - ``0x023``
     - ``RCVY_ROGUE``
     - RW
     - 0
     - Frames discarded as rogue.
   * - ``0x024``
     - ``RCVY_TAGLESS``
     - RW
     - 0
     - Frames without an R-tag or without a lookup hit, passed without
       recovery.
   * - ``0x025``
     - ``RCVY_RESETS``
     - RW
     - 0
     - Stream entries that timed out, counted once when the entry is marked,
       by the age sweep or by a decision.
   * - ``0x026``
     - ``OUT_FRAMES``
     - RW
     - 0
     - Frames sent on the output, counted at their last word.

The recovery counters follow the vector recovery algorithm of the
Clatskanie-FRER specification, section 4.3.

A configuration write reaches the recovery engine a few core cycles after the
access. A frame decided within one 4-cycle slot of the access may see the old
or the new value, and later decisions see the new value.


6 Resets
========

6.1 Reset domains
-----------------

Each reset asserts asynchronously and is released on its domain's clock.
The domains and their resets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 25 30 25

   * - Domain
     - In reset while
     - Released
     - Holds
   * - Management
     - ``chip_rst_n`` is low
     - at the second ``mgmt_clk`` edge after ``chip_rst_n`` rises
     - register port handshake
   * - Core
     - ``chip_rst_n`` is low
     - by a central synchronizer and a local stage in each region, 4 to 5
       core cycles after ``chip_rst_n`` rises
     - core lanes, buffers, lookup, recovery, arbiter, output and registers
   * - Receive, port N
     - ``chip_rst_n`` or ``link_up[N]`` is low
     - at the second ``rxN_clk`` edge after both are high
     - front end and receive FIFO write side, also while ``rxN_clk`` is
       stopped

6.2 Link loss
-------------

When ``link_up[N]`` falls, the receive domain of port N is reset at once. The
core lane of the port sees the drop within 3 core cycles, for a drop of at
least one core period, and flushes:

1. It stops reading its receive FIFO and clears its ready flag.
2. It aborts its open express and preemptable frames, whose pages and
   descriptors are freed without being counted.
3. It waits until the FIFO's write pointer has read zero for 4 consecutive
   cycles, clears the read pointer, and stops its clock.

Frames of port N that were already complete stay in the buffer and are sent
in their turn. An mPacket whose last word is followed by 12 rising edges of
``rxN_clk`` before ``link_up[N]`` falls is received and counted in full, and
one that ends later may be discarded without being counted. An error found
at the SMD (unknown SMD, wrong frame or fragment count, continuation without
an open frame, start fragment while a frame is open) is counted once 12 edges
have followed that SMD, even if the link loss then cuts the mPacket. A bad
mPacket or a bad check word is found only at the mPacket's end.

The slowest case is a frame of 16 to 23 stored bytes, whose last word waits
for its lookup grant. Its second word is written into the FIFO at most 3
receive edges after the mPacket's last word, and the lane takes the last word
at most 11 core cycles after that write. The lane goes on taking words up to
the second core edge after ``link_up[N]`` falls, so the drop may come 163.2
ns after the mPacket's last word, which 11 receive periods (176 ns) cover,
and 12 leave one receive period of margin.

The other ports, the lookup, the output and the register port carry on.
``LINK_STATUS`` bit N falls when the lane sees the drop, at the second or
third rising edge of ``core_clk`` after ``link_up[N]`` falls, and bit 4+N one
core cycle later. The counters keep their values. When ``link_up[N]`` rises
the lane restarts its clock and becomes ready 5 cycles after it sees the link
up, and the port rejoins as in section 2.6.

6.3 Each reset at each port
---------------------------

The table below gives what each reset alone does at each group of pins while
it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 18 15 18 18 17

   * - Reset
     - Receive port N
     - Other receive ports
     - Lookup
     - Output
     - Register port
   * - ``chip_rst_n`` low
     - Pins ignored.
     - Pins ignored.
     - ``lkup_valid`` is 0 and answers are ignored.
     - ``out_valid`` is 0 and ``out_ready`` is ignored. Buffered frames are
       lost.
     - ``reg_ack`` is 0 and no request is taken. Registers return to their
       reset values.
   * - ``link_up[N]`` low
     - Pins ignored.
     - Not affected.
     - No new request from port N. An answer for a frame that the flush
       aborted is dropped.
     - Complete frames of port N are still sent, open ones are not. Other
       ports not affected.
     - Served normally. Counters keep their values.

No port accepts a transfer while the logic behind it is in reset. A receive
port takes no mPacket while its receive domain is reset or before it has
rejoined. The lookup answer is taken only in the fourth cycle after a request,
and no request is made in reset. The output offers no word while the core
domain is reset. The register port takes no request while either the
management or the core domain is in reset.

6.4 First cycle after a reset
-----------------------------

After ``chip_rst_n`` rises, the domains leave reset at different times. A
register request that is present in the first management cycle after its
reset ends, or that was held through the reset, is taken once the port has
seen the core domain out of reset through a two-stage synchronizer. It is then
served as in section 5.1, and a read returns the reset value. The receive
ports ignore their pins until they rejoin (section 2.6). ``lkup_valid`` and
``out_valid`` stay 0 until a frame has been received, and ``out_ready`` has no
effect while ``out_valid`` is 0.

After ``link_up[N]`` rises, receive port N ignores its pins until it rejoins,
so an mPacket that starts in the first cycle of ``rxN_clk`` after the reset
ends is ignored and not counted. A register access in that cycle is served as
usual. ``LINK_STATUS`` bit N rises 2 to 3 core cycles after ``link_up[N]``
rises, and bit 4+N rises 5 cycles after bit N, or once the flush has ended if
that is later. The other receive ports, the lookup and the output are not
affected.


7 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Register write and an increment of the same counter in one core
       cycle
     - The written value is kept and the increment is lost.
   * - Register read and an increment of the same counter in one core cycle
     - The read returns the value before the increment.
   * - Register write to ``PAGE_PEAK(N)`` and a new peak in one core cycle
     - The write wins. A later cycle with more pages in use than the written
       value raises the peak again.
   * - ``STREAM_RESET`` write and a decision on the same handle
     - The reset lands at the end of the 4-cycle slot after the one in which
       the write is performed, after that slot's decision. A frame of the
       stream picked in that slot or earlier is decided with the old state,
       and the next one is taken as the stream's first. The reset lands at
       most 2 core cycles after ``reg_ack`` rises, so the order is free only
       for a frame that reaches recovery while the write is under way.
   * - Two ``STREAM_RESET`` writes
     - Cannot meet. One register access takes at least 8 management cycles,
       far longer than the 9 core cycles that a reset needs to land.
   * - Configuration write and a decision
     - Free within one slot of the access (section 5.2).
   * - Lookup requests of two ports in one cycle
     - One is issued in that cycle and the other in a later one, in round
       robin from the port served last. The order between ports is free, and
       the requests of one port keep the order of its frames.
   * - Lookup answer in a cycle with no request 4 cycles before
     - Ignored.
   * - Eligible express and preemptable frames of one port at one pick
     - The express frame is picked. The preemptable frame waits for a later
       pick, in the same turn if it still fits the turn quantum. At the first
       pick of a turn of a port under buffer pressure whose last turn passed
       over the preemptable frame, the preemptable frame is picked instead
       (specification, section 5.2).
   * - Age sweep and a frame on one handle in one slot
     - The frame's decision is written. If the frame passed, the sweep leaves
       that handle alone in that slot and visits it again 256 slots (1024
       cycles) later; a discarded frame leaves the word that the sweep read,
       which the sweep then writes as usual. A frame picked in the slot after a sweep that marked its handle
       sees the mark and is taken as the stream's first.
   * - Age sweep and a landing ``STREAM_RESET`` on one handle in one slot
     - The sweep leaves the handle alone and the reset clears it. Nothing is
       counted in ``RCVY_RESETS``.
   * - Frames of one stream picked in consecutive slots
     - The second frame's state is read after the first frame's write, so it
       is decided on the updated state.
   * - Read and write of one stream state address in one cycle
     - Cannot meet. The pipeline reads for a frame in cycle 0 and for the
       sweep in cycle 1, and writes for a frame in cycle 2 and for the sweep
       in cycle 3.
   * - Write and read of one buffer word in one cycle
     - Cannot meet. A page is read only after its frame is complete, and is
       given to a new frame only after it has been read or freed.
   * - Link loss of port N and frames of port N in the buffer
     - Complete frames are sent in their turn, open frames are discarded.
   * - Link loss of port N and its outstanding lookup answer
     - The answer is used if its frame is complete and dropped if the flush
       aborted it.
   * - ``chip_rst_n`` and ``link_up[N]`` low together
     - The chip reset covers the link reset.
   * - Register request while the management or the core domain is in reset
     - Not taken, and ``reg_ack`` stays 0. A request still held when both
       resets have ended is served.
   * - ``link_up`` or ``chip_rst_n`` changing in shift mode
     - No effect. The raw resets and the link-down set are held off while
       ``scan_mode`` is 1, so scan data is kept.
   * - ``out_ready`` high while ``out_valid`` is 0
     - Nothing is transferred.
