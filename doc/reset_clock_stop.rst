.. ============================================================================
.. reset_clock_stop.rst - Reset and receive clock stop note
.. ============================================================================

==========================================
Clatskanie-FRER reset and clock-stop note
==========================================

The block has six clock domains: the core clock, four receive clocks and the
management clock. Every reset asserts asynchronously and is released by a
two-stage synchronizer on the clock of its own domain. The integrator drives
two reset inputs, ``chip_rst_n`` and ``link_up[3:0]``, neither of which needs
a clock to assert.

1 Resets
========

The table below lists the reset of each domain and what it clears.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Domain
     - Reset condition
     - Effect
   * - Core
     - ``chip_rst_n`` low
     - Every lane, buffer, descriptor, the recovery state valid bits, the
       arbiter, the output FIFO, configuration and counters. Buffered frames
       are lost. The central synchronizer feeds one local stage in each port
       band, the east hub and the register block.
   * - Management
     - ``chip_rst_n`` low
     - The register port handshake. ``reg_ack`` stays low.
   * - Receive, port N
     - ``chip_rst_n`` low or ``link_up[N]`` low
     - The front end and the receive FIFO's write pointer. Held while
       ``rxN_clk`` is stopped.

The FIFO's storage, its write address and its read-pointer synchronizer have
no reset. The reset can reach the write pointer just before a write edge and
the front end's write flag just after it, so the storage takes its address
and full flag from these flops, which change only on a clock edge. The word
of that edge then lands in its own free entry or is not written, and no word
that the core may still read changes. The write address takes the cleared
pointer up on the first edge without a write, and the synchronizer follows
the read pointer whenever ``rxN_clk`` runs.

No interface takes a transfer while the logic behind it is in reset. After
``chip_rst_n`` rises, a register request that is already present is served
once both the management and the core domains are out of reset.

2 Link loss and clock stop
==========================

A PCS stops ``rxN_clk`` when its link is lost. The integrator must hold
``link_up[N]`` low for as long as ``rxN_clk`` may be stopped or unstable.
``link_up[N]`` may fall at any point, also inside a frame and with the clock
already stopped.

When ``link_up[N]`` falls:

1. The receive domain of port N is reset at once, with or without a clock.
   A FIFO word whose write edge meets the drop is stored in its own entry
   or not at all (section 1).
2. The core lane of port N sees the drop within three core cycles. The
   first stage of its link-down synchronizer is set asynchronously, and two
   more stages resolve the event before the lane uses it. The FIFO's
   write-pointer synchronizer has four stages, so the lane stops reading at
   least one core cycle before the reset write pointer can reach it.
3. The lane stops reading its FIFO, discards the frames it had open (express
   and preemptable), frees their buffer pages, waits until the FIFO's write
   pointer has read zero for four cycles, clears its read pointer and stops
   its own clock.

The table below gives how long each step takes.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Time
   * - Receive domain in reset after ``link_up[N]`` falls
     - at once, without a clock
   * - Core lane stops reading its FIFO
     - 2 to 3 core cycles
   * - FIFO write pointer seen at zero by the lane
     - 4 to 5 core cycles, one later than the stop
   * - Read pointer cleared and lane clock stopped
     - 4 core cycles of zero pointer and any open lookup granted, then 2
       core cycles
   * - Receive reset released after ``link_up[N]`` rises
     - second ``rxN_clk`` edge
   * - Lane clock running and ready flag raised
     - 5 core cycles after the lane sees the link up
   * - Front end hunts for the next mPacket
     - after 16 ``rxN_clk`` cycles and the ready flag, seen through two
       ``rxN_clk`` stages
   * - Core reset released after ``chip_rst_n`` rises
     - 4 to 5 core cycles (central synchronizer and local stage)
   * - Management reset released after ``chip_rst_n`` rises
     - second ``mgmt_clk`` edge

Frames of port N that were complete before the drop stay in the buffer and
are sent whole in their turn. The other ports, the lookup interface, the
output and the register port do not stall. From release 1.2 the arbiter ranks a port
under buffer pressure while it is receiving (specification, section 5.2). A
port whose link drops stops counting as receiving 24 core cycles after its
open frames are discarded, so it loses its rank then, while its priority and
a turn it holds go on as long as it has complete frames to send.

3 Restart
=========

When ``link_up[N]`` rises with ``rxN_clk`` running, the receive reset is
released on the second ``rxN_clk`` edge. The core lane restarts its clock and
raises its ready flag five core cycles after it sees the link up. The front
end then counts 16 receive clocks, waits for the ready flag and starts on the
first mPacket that begins after an idle word. The first whole frame after the
rejoin is delivered, and a frame already in progress at the rejoin is
ignored without being counted.

4 Shift mode
============

With ``scan_mode`` high every reset synchronizer output is held inactive and
the raw reset and link conditions are kept away from the first flop of each
synchronizer, so that ``chip_rst_n`` and ``link_up`` may take any value or
toggle during scan shift without disturbing the chains.

5 Integration rules
===================

The rules below are needed by the block and are not checked inside it.

- ``link_up[N]`` must be low while ``rxN_clk`` is stopped, and must rise only
  once the clock runs within its specified frequency.
- A low pulse on ``chip_rst_n`` must meet the minimum reset pulse width of
  the kit's flip-flops. A low pulse on ``link_up[N]`` must last at least one
  core period (12.8 ns). A shorter one resets the receive domain but can be
  missed by the core lane.
- ``core_clk`` and ``mgmt_clk`` must run whenever ``chip_rst_n`` is released.
