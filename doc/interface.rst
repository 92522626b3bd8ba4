=====================================
Ongole-TRIG interface
=====================================

This is what the trigger block shows at its ports and registers, in enough
detail to verify it from. The function behind the ports is in *Ongole-TRIG
trigger block* (the specification).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south, centre
     - core clock, converter rate / 16
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south, centre
     - core reset, active low
   * - ``smp_in_valid``
     - in
     - 1
     - ``clk_core``
     - west
     - block valid
   * - ``smp_in_data``
     - in
     - 160
     - ``clk_core``
     - west
     - 16 samples, lane k = bits [10k+9:10k], lane 0 earliest
   * - ``smp_out_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - block valid, 15 cycles after capture
   * - ``smp_out_data``
     - out
     - 160
     - ``clk_core``
     - east
     - the block's samples, lanes as at the input
   * - ``trg_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - the block carries a trigger mark
   * - ``trg_lane``
     - out
     - 4
     - ``clk_core``
     - east
     - lane of the marking event (x1's lane)
   * - ``trg_frac``
     - out
     - 5
     - ``clk_core``
     - east
     - fraction of the marking event, 1/32 sample
   * - ``clk_reg``
     - in
     - 1
     -
     - south, centre
     - register clock, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south, centre
     - register reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - south, west end
     - transfer request
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - south, west end
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - south, west end
     - register address (one 32-bit register per address)
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - south, west end
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - south, west end
     - transfer completes in this cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - south, west end
     - read data in the acknowledge cycle of a read, otherwise 0
   * - ``scan_en``
     - in
     - 1
     - both
     - south, east end
     - scan shift enable, launched on the shift clocks; also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - both
     - south, east end
     - chain inputs, chains 0 to 6 on ``clk_core``, chain 7 on ``clk_reg``
   * - ``scan_out``
     - out
     - 8
     - both
     - south, east end
     - chain outputs

``scan_en`` must be low in functional operation. The west and east pins are in
lane order with lane 0 at the south end, so that the pass-through runs straight
and each neighbour can abut in its own lane order.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - interface
     - ASAP7
     - IHP
   * - samples in and the release of ``rst_core_n``, input delay
     - 0.32 ns
     - 2.1 ns
   * - samples and mark out, output delay
     - 0.40 ns
     - 2.65 ns
   * - register port, input and output delay
     - 4.5 ns
     - 9 ns
   * - input drivers
     - ``BUFx4_ASAP7_75t_L``
     - ``sg13g2_buf_4``
   * - sample and mark output load
     - 10 fF
     - 50 fF
   * - other output load
     - 4 fF
     - 20 fF

Delays count from the mean clock arrival at the block's registers.

Sample path
===========

A block presented with ``smp_in_valid`` high at a ``clk_core`` edge e (while the
core is out of reset) leaves with ``smp_out_valid`` high after edge e + 15, with
its samples unchanged and its mark. An invalid cycle leaves 15 cycles later with
``smp_out_valid``, ``trg_valid``, ``trg_lane`` and ``trg_frac`` low and
``smp_out_data`` holding the last valid block's samples.

Register port
=============

Transfers
---------

The port samples its inputs at each rising edge of ``clk_reg``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds
them until the cycle in which ``reg_ack`` is high. A transfer completes at the
edge that ends that cycle. ``reg_ack`` is high for one cycle at a time. What a
request returns or writes is undefined if these inputs change before its
``reg_ack``.

A request is *accepted* at the first edge that samples ``reg_req`` high while
the port is idle and the logic behind the addressed register is ready. The port
takes no request at the edge that completes a transfer, so a requester that
keeps ``reg_req`` high is accepted again from the next edge. Local registers
answer in the cycle after acceptance:

.. code-block:: text

    clk_reg     _|‾|_|‾|_|‾|_|‾|_|‾|_|‾|_
    reg_req     __|‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾|______
    reg_addr    ==X=A=======X=B====X======
    reg_ack     ______|‾‾‾|___|‾‾‾|_______
                     acc  done acc  done

A write to a local register takes effect at the accepting edge. Reads return the
register's value as of the accepting edge. Unused bits read 0, and a signed
field reads back as written, without sign extension.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - bits
     - reset
   * - 0x00
     - ``ID``
     - R
     - local
     - [31:24] 0x54, [23:16] 0x47, [15:8] version 1, [7:0] ``EVENT_DEPTH``
     - 0x5447_01xx
   * - 0x01
     - ``CONTROL``
     - RW
     - shadow
     - [2:0] ``MODE``, [3] ``SLOPE``
     - 0
   * - 0x02
     - ``LOWER``
     - RW
     - shadow
     - [9:0] L, signed
     - 0x200
   * - 0x03
     - ``UPPER``
     - RW
     - shadow
     - [9:0] U, signed
     - 0x1FF
   * - 0x04
     - ``HYSTERESIS``
     - RW
     - shadow
     - [8:0] H
     - 0
   * - 0x05
     - ``SLOPE_MIN``
     - RW
     - shadow
     - [12:0], signed
     - 0x1000
   * - 0x06
     - ``SLOPE_MAX``
     - RW
     - shadow
     - [12:0], signed
     - 0x0FFF
   * - 0x07
     - ``WIDTH_MIN``
     - RW
     - shadow
     - [23:0], 1/32 sample
     - 0
   * - 0x08
     - ``WIDTH_MAX``
     - RW
     - shadow
     - [23:0], 1/32 sample
     - 0xFF_FFFF
   * - 0x09
     - ``HOLDOFF``
     - RW
     - shadow
     - [15:0], valid blocks
     - 0
   * - 0x0F
     - ``COMMIT``
     - W
     - core
     - a write of any value loads the shadow registers into the core; reads 0
     -
   * - 0x10
     - ``STATUS``
     - R
     - core
     - [0] lower bit, [1] lower known, [2] upper bit, [3] upper known, [12:8]
       event write index
     - 0
   * - 0x11
     - ``OVERRUN_COUNT``
     - R
     - core
     - [15:0] dropped events, saturating
     - 0
   * - 0x12
     - ``MARK_COUNT``
     - R
     - core
     - [15:0] marks, wrapping
     - 0
   * - 0x13
     - ``EVENT_INDEX``
     - RW
     - local
     - [4:0] event file entry for ``EVENT_ENTRY``
     - 0
   * - 0x14
     - ``EVENT_ENTRY``
     - R
     - core
     - [31] valid, [25:0] the entry at ``EVENT_INDEX`` (0 beyond the depth)
     - 0

Every other address reads 0, ignores writes and answers as a local register.
A read of ``COMMIT`` and a write to a read-only register are local: acknowledged
in the next cycle, with no effect. ``ID``, ``EVENT_INDEX`` and the shadow
registers are local; they are reset by ``rst_reg_n`` only.

The event write index is the entry that the next event will be written to, so the
newest event is at index (write index - 1) modulo ``EVENT_DEPTH``.

Core-domain registers
---------------------

``STATUS``, ``OVERRUN_COUNT``, ``MARK_COUNT`` and ``EVENT_ENTRY`` are read
through a snapshot. Each read of one of them asks the core, by a four-phase
handshake, to copy all four at once into snapshot registers, and returns the
addressed one. The values are those that the core held just before the edge
that took the copy, so a read is consistent in itself, but two reads of a
running core see two different moments. The window bits take each valid block
at the edge that moves it into stage 3.

A ``COMMIT`` write loads the shadow registers into the core (see the
specification, section Settings and commit) and is acknowledged when the load is
complete.

Crossing timing
---------------

Each crossing is a two-flop synchronizer. A flop that changes at an edge of one
clock is seen by the logic of the other clock at the third edge of that clock
after the change: the first edge loads the synchronizer's first flop, the second
edge its second flop, and logic acts at the third. In the sequences below,
"after" means strictly after, and the clocks' edges are taken never to coincide.

.. list-table:: Signals that cross
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - load request
     - register side
     - rises when a load starts, falls when the core's answer is seen
   * - snapshot request
     - register side
     - rises when a status read is accepted, falls when the answer is seen
   * - flush request
     - register side
     - 1 while the register side is in reset, falls when the flush answer is
       seen after the reset
   * - core running
     - core
     - 0 while the core is in reset, 1 from the first edge after it
   * - core ready
     - core
     - 0 in reset, set at the edge at which the marker of a load that the
       core started after the reset has passed stage 13, whether or not the
       load request is still up to be answered, unless a flush abandoned
       that marker
   * - load answer
     - core
     - rises when the marker has passed stage 13 if the request is still up
       and no flush abandoned the marker, falls when the request falls
   * - snapshot answer
     - core
     - rises when the status is copied (only while the core is ready and sees
       no flush request), falls when the request falls
   * - flush answer
     - core
     - follows the flush request, rising and falling at the third
       ``clk_core`` edge after it does; 0 while the core is in reset

A load, from a ``COMMIT`` write accepted at ``clk_reg`` edge a:

1. The load request rises at a.
2. The block captured by the input register at the third ``clk_core`` edge after
   a, call it c, carries the marker. It is judged with the new settings, and
   every earlier block with the old ones.
3. The load answer rises at edge c + 14.
4. The load request falls at the third ``clk_reg`` edge after c + 14.
5. The load answer falls at the third ``clk_core`` edge after that.
6. ``reg_ack`` is high in the cycle that follows the third ``clk_reg`` edge
   after the answer falls.

A status read accepted at edge a raises the snapshot request at a. The core
copies the status at the third ``clk_core`` edge after a and raises its answer
there. At the third ``clk_reg`` edge after that, the request falls and
``reg_ack`` rises with the data. The port sees the answer fall at the third
``clk_reg`` edge after it falls, and can accept the next request from the edge
after that one. An automatic load ends in the same way: the port can accept a
request from the fourth ``clk_reg`` edge after the load answer falls.

A register reset can cut a load after the core has put its marker on a block,
and the request that the port raises after the reset looks, through the
synchronizer, just like the old one. So the port first flushes the core, and a
load is answered only by its own marker:

1. The flush request rises at the edge at which the register reset begins, when
   the load and snapshot requests fall, and stays high until the reset has
   ended and the flush answer is seen high. It then falls at the third
   ``clk_reg`` edge after the answer rises (at the first edge after the reset
   if the answer is already seen high then).
2. In every ``clk_core`` cycle in which the core sees the flush request, it puts
   no marker on a block and takes no snapshot, and it abandons a marker in
   flight. An abandoned marker still passes the stages, and each stage still
   copies its settings when the marker reaches it, but it raises no load answer
   and does not make the core ready.
3. The flush is complete at the third ``clk_reg`` edge after the flush answer
   falls. No load or status read starts before that. The load of the reset
   values starts at the next edge if the core is running.
4. Its marker goes on the block captured at the third ``clk_core`` edge after
   its request rises or, if an abandoned marker is still in flight, at the edge
   after that marker's edge c + 14, whichever is later.

The blocks from an abandoned marker up to the marker of the load of the reset
values can be judged with a mix of old values and reset values, but every
block is interpolated with the thresholds that it was compared against, since
stage 5 takes its thresholds from the stage 1 copy.

Readiness and priority
----------------------

At each ``clk_reg`` edge at which the port is idle, the first of these applies:

1. A load is due and the core is running: the load starts, after a register
   reset once the flush is complete. A load is due after a register reset (the
   reset values), and whenever the core is running and not ready (after a core
   reset).
2. A request to a local register is accepted.
3. A ``COMMIT`` write is accepted if the core is running. Its load starts at the
   same edge.
4. A read of a core-domain register is accepted if the core is ready.

"Running" and "ready" are the register side's synchronized copies. A request
that is not accepted waits, with ``reg_ack`` low, until it is. While a load is in
progress the port accepts nothing, so the shadow registers cannot change during
a load. The port is idle only when both of the core's answers are seen low, and
after a load that ended with the core seen not ready (a core reset came after
the core answered) it accepts nothing until the core is seen ready again. A
status read that sees the core not ready before its answer arrives is
withdrawn without ``reg_ack`` and taken again once the core is ready. A
withdrawn read's snapshot request falls at the edge that sees the core not
ready, and, as after a completed read, the port can accept from the edge after
the one at which it sees both answers low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - back-to-back requests, ``reg_req`` kept high
     - one transfer every two ``clk_reg`` cycles at best; each is complete before
       the next is accepted, in order
   * - a write to a shadow register while a load is in progress
     - waits, and is accepted once the load is complete; it takes effect at the
       next load
   * - a second ``COMMIT`` while a load is in progress
     - not possible through the port, which has one transfer at a time
   * - a status read while the core is in reset, or before its first load
     - waits with ``reg_ack`` low until the core is ready
   * - a ``COMMIT`` while the core is in reset
     - waits until the core is running, then loads and completes
   * - a core reset during a load
     - the core ends with the shadow values. If the register side sees the
       core's answer, the ``COMMIT`` is acknowledged when it sees the answer
       fall, which can be while the core is still in reset, and the port
       accepts nothing more until the load that follows the reset has made the
       core ready. Otherwise the request stays up and the core answers it with
       a load after the reset, so the ``COMMIT`` is acknowledged after the core
       leaves reset. The exact cycles within this outcome are free.
   * - a core reset during a status read
     - if the register side sees the core's answer before it sees the core not
       ready, the read completes with the status copied before the reset, even
       while the core is still in reset. Otherwise the read is withdrawn and
       completes after the core leaves reset and is ready, with the status as
       it then stands
   * - a register reset during any transfer
     - the transfer is abandoned without ``reg_ack``, and a load marker in
       flight is abandoned by the flush. A request still held after the reset is
       accepted anew, after the load of the reset values, which has a marker of
       its own
   * - local access in the first cycle after the register reset ends
     - waits for the load of the reset values if the core is running, else is
       accepted at once
   * - a core-domain read in the first cycle after the core reset ends
     - waits until the load that follows the reset is complete

Integration
===========

``rst_core_n`` and ``rst_reg_n`` may be asserted and released asynchronously,
but each must stay low for at least three cycles of its own clock, with that
clock running. For channels that must capture their first block at the same
edge, release ``rst_core_n`` synchronously to ``clk_core``, within the input
delay of the samples (section Timing at the ports), and hold ``smp_in_valid``
low until the third ``clk_core`` edge after the release, the first edge at which
a block is accepted. The release is timed at the first flop of the block's
reset synchronizer, with a hold check, in both modes.

Supply straps and the feed pitch for the power analysis are given in the
integration notes, section Power.
