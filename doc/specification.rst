=====================================
Ongole-TRIG trigger block
=====================================

The trigger block sits between an oscilloscope's capture block and its memory
controller. Every cycle of ``clk_core`` it takes one block of 16 converter
samples, finds where the signal enters or leaves an amplitude window, times each
of those crossings to 1/32 of a sample, qualifies them by pulse width,
transition time or edge kind, and passes the block on to the east edge together
with its trigger mark. The latency is fixed, so the mark lines up with the
samples that caused it.

One SystemVerilog RTL is hardened twice as a flat macro with no hard macros.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - kit
     - ``clk_core``
     - ``clk_reg``
     - scan shift
     - product
   * - ``trig_asap7``
     - ASAP7
     - 0.800 ns (1.25 GHz)
     - 10 ns
     - 10 ns
     - four instances in a 20 GS/s four-channel ASIC
   * - ``trig_ihp``
     - IHP SG13G2
     - 5.333 ns (187.5 MHz)
     - 20 ns
     - 40 ns
     - two instances in a 3 GS/s ASIC

The core clock is the converter rate divided by 16. The RTL and the latency in
cycles are the same on both kits. The ports and the register map are in the
interface specification (*Ongole-TRIG interface*), the floorplan and clocking
plan in *Ongole-TRIG physical plan*.

Samples and blocks
==================

A sample is a 10-bit two's complement number. Lane k of a block is bits
[10k+9:10k] of ``smp_in_data``, and lane 0 is the earliest sample. A block is
valid when ``smp_in_valid`` is high at the ``clk_core`` edge that captures it.
There is no back-pressure: a valid block is accepted in every cycle.

An invalid cycle travels through the pipeline as an empty block. State that
spans blocks (the window state, the previous samples, the block count, the age
of an open event and the holdoff count) advances only on valid blocks.

We number samples in the order in which they arrive over valid blocks, so that
x[n-1] is the sample just before x[n] even across a block boundary and across
any number of empty blocks in between. After a core reset the samples before the
first valid block are taken as 0.

Pipeline and latency
====================

A block captured into the input register at edge e is presented by the output
register after edge e + 15, for every block and every setting. The latency L is
therefore 15 cycles, three below the limit of 18. The pipeline never stalls.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - work
   * - 0
     - input register; history of the last valid block's lanes 12 to 15
   * - 1
     - slope of each lane; amplitude compares giving each lane's force flags
   * - 2
     - slope-bound compares; parallel prefix of the force flags over 16 lanes
   * - 3
     - carry resolve; window bits of every lane; events of every lane
   * - 4
     - packer rank: the first four events, the overrun count of the block
   * - 5
     - packer gather: lane, kind, threshold T, x0 and x1 of each of four slots
   * - 6
     - four interpolators: magnitudes and the first quotient bit
   * - 7, 8
     - two quotient bits in each stage, restoring division
   * - 9
     - event file write, four ports, entries stamped with the block count
   * - 10
     - event file read, four ports; pairing of the block's events by mode
   * - 11
     - interval of each pair, in 1/32 sample
   * - 12
     - interval compared with the minimum and the maximum
   * - 13
     - holdoff and merge into one mark for the block
   * - 14
     - mark joins its block in the sample delay line
   * - 15
     - output register

The interpolator has three stages because at the slow corner the subtraction and
two restoring steps did not fit one IHP cycle (5.333 ns), and the qualifier has
two because the subtraction, the two compares and the AND did not either. Any
stage added for ASAP7 is paid on IHP too, so the table is the same on both.

Slope
=====

The slope of sample n is the smoothed derivative with taps (1, 2, 0, -2, -1)::

    d[n] = x[n] + 2 x[n-1] - 2 x[n-3] - x[n-4]

It is exact in 13 bits, since abs(d) is at most 3,069. Lanes 0 to 3 take their
earlier samples from the history, which holds lanes 12 to 15 of the last valid
block. A sample's slope is within bounds when ``SLOPE_MIN`` <= d[n] <=
``SLOPE_MAX`` (signed). The flag is stored with each event found at that sample.

Window state and events
=======================

The window has a lower threshold L, an upper threshold U and a hysteresis H.
The block keeps two window bits, each a hysteresis comparator of its own:

.. list-table:: Window bits
   :header-rows: 1

   * - bit
     - set when
     - cleared when
     - kept when
   * - lower
     - x > L + H
     - x < L
     - L <= x <= L + H
   * - upper
     - x > U
     - x < U - H
     - U - H <= x <= U

The thresholds L + H and U - H are formed in 11 bits, so they never wrap. The
signal is below the window while the lower bit is clear, inside while the lower
bit is set and the upper bit clear, and above while the upper bit is set.

Each bit also has a known flag. After a core reset and at each commit (see
Settings and commit) both bits are unknown, and an unknown bit reads 0 in
``STATUS``. The marked block of a commit clears both bits even when it is an
empty block. The first sample that sets or clears
a bit makes it known and gives no event. A sample in a bit's band keeps it,
known or unknown. An event is a change of a known bit:

.. list-table:: Events
   :header-rows: 1

   * - change
     - event
     - threshold T
   * - lower set
     - entry at the lower threshold
     - L + H
   * - upper cleared
     - entry at the upper threshold
     - U - H
   * - upper set
     - exit at the upper threshold
     - U
   * - lower cleared
     - exit at the lower threshold
     - L

Because the two bits are independent, a jump into the far band is seen at once.
With L = -100, U = 100 and H = 20, a step from -150 to 90 sets the lower bit
(90 > -80) and gives an entry with T = -80, while the upper bit stays clear. A
step that crosses the whole window in one sample changes both bits and gives two
events in the same lane. When both bits change in one sample, the lower bit's
event comes first if the lower bit is set, otherwise the upper bit's event comes
first. So a rising jump gives the entry then the exit, and a falling jump gives
the entry at the upper threshold then the exit at the lower one.

The settings must satisfy H <= U - L. Otherwise the two events of one lane can
lie in the wrong order in time, and an interval may come out negative (see
Qualifiers). The hardware does not check the settings.

Each valid block's events are listed in lane order, lanes 0 to 15, with the two
events of a lane in the order above.

The window bits are the last force over the samples of the block in lane order,
else the carried bits of the previous valid block. The hardware computes this as
a parallel prefix of the force flags over the 16 lanes in stage 2 and merges the
carried bits into all 16 lanes in stage 3, so that the only loop through the
carried bits is one flop and one multiplexer.

Fraction
========

An event found at sample x1 = x[n] lies between x0 = x[n-1] and x1. Its fraction
is::

    f = floor(32 * abs(T - x0) / abs(x1 - x0))

A bit changes only at a sample on the far side of its threshold, after a sample
that did not change it, so T lies in [x0, x1) for a rising change and in (x1,
x0] for a falling one. Hence abs(T - x0) < abs(x1 - x0), the divisor is never
zero and f lies in 0 to 31. This holds across blocks and after a commit too,
because the bits are unknown after a commit or a reset, and an event needs a
known bit that the previous sample, judged with the same settings, left
unchanged. The interpolator relies on it and the RTL asserts it.

Examples with L = -100, U = 100, H = 20:

.. list-table::
   :header-rows: 1

   * - x0
     - x1
     - event
     - f
   * - -150
     - 90
     - entry, lower, T = -80
     - floor(32 * 70 / 240) = 9
   * - 90
     - 150
     - exit, upper, T = 100
     - floor(32 * 10 / 60) = 5
   * - -300 (lane 15 of the previous valid block)
     - 0 (lane 0)
     - entry, lower, T = -80
     - floor(32 * 220 / 300) = 23

An event's time in the block is (lane - 1) + f/32 samples from lane 0. The
position used for intervals is ``pos = 32 * lane + f``, from 0 to 511.

Packer and overrun
==================

The packer keeps the first four events of a valid block, in the order above, as
slots 0 to 3. Every further event of the block is dropped and adds 1 to the
overrun count, a 16-bit count that saturates at 65,535 and is cleared only by a
core reset. The count takes a block's dropped events at the edge that moves the
block into stage 6. A block with more than four events is an overrun block.

Event file
==========

The event file holds ``EVENT_DEPTH`` entries of 26 bits (16 planned, 8 to 24
accepted). It is a circular buffer of flops and multiplexers with four write
ports and four read ports and one-hot pointers, with no timing exception.

.. list-table:: Entry
   :header-rows: 1

   * - bits
     - field
   * - 25:12
     - block count of the event's block, 14 bits
   * - 11:8
     - lane
   * - 7:3
     - fraction
   * - 2
     - 1 for an exit, 0 for an entry
   * - 1
     - 1 for the upper threshold, 0 for the lower
   * - 0
     - 1 when the slope was within bounds at x1

The block count numbers valid blocks from 0, the first valid block after a core
reset, and wraps at 16,384. In stage 9 the kept events of a block are written in
order to consecutive entries at the write pointer, which then moves on by their
number. In stage 10 the four read ports read the entries written in the cycle
before, which are the same block's events. The file therefore always holds the
most recent ``EVENT_DEPTH`` events, which the register port reads as the event
log (``EVENT_INDEX`` and ``EVENT_ENTRY``). An entry is valid once written, and a
core reset makes every entry invalid and sets the write pointer to entry 0. An
invalid entry reads as 0 in every bit.

Because every entry is read one cycle after it is written, the file never holds
more than four unread entries, and the write pointer never overtakes an unread
entry at any depth from 8 up.

Qualifiers and trigger modes
============================

The mode (``CONTROL.MODE``) decides which events can mark a block.

.. list-table:: Modes
   :header-rows: 1

   * - MODE
     - name
     - opening event
     - closing (marking) event
   * - 0
     - off
     - none
     - none
   * - 1
     - edge, entry
     -
     - any entry
   * - 2
     - edge, exit
     -
     - any exit
   * - 3
     - edge, either
     -
     - any event
   * - 4
     - pulse width, inside
     - any entry
     - any exit
   * - 5
     - pulse width, outside
     - any exit
     - any entry
   * - 6
     - transition time, rising
     - entry at the lower threshold
     - exit at the upper threshold
   * - 7
     - transition time, falling
     - entry at the upper threshold
     - exit at the lower threshold

With ``CONTROL.SLOPE`` set, a marking event must also have its slope flag.

**Edge modes** (1 to 3). Every event of the named kind that passes the slope
rule is a candidate. No interval is tested.

**Pair modes** (4 to 7). At most one event is open at a time. The events of each
valid block are taken in order:

* an opening event becomes the open event, replacing any that was open;
* a closing event with an open event forms a pair, and the open event is closed;
  without one it is discarded;
* any other event discards the open event.

At the end of an overrun block any open event is discarded, because a dropped
event may have closed it. The open event is also discarded at a commit and at a
core reset.

A pair's interval is in 1/32 sample::

    interval = 512 * age + pos(closing) - pos(opening)

where age is the number of valid blocks from the opening event's block to the
closing event's block (0 in the same block). Age is counted by a 15-bit counter
that saturates at 32,767. The interval is therefore never taken from the 14-bit
block count, which wraps. A pair is a candidate when its closing event passes the
slope rule, age is below 32,767 and::

    WIDTH_MIN <= interval <= WIDTH_MAX

A saturated age counts as longer than any maximum. The longest interval that can
be measured is 32,766 blocks plus 511/32 samples, which is 524,271 samples
(26 us at 20 GS/s and 175 us at 3 GS/s), and ``WIDTH_MAX`` holds 24 bits.
With H <= U - L the interval of two events in one lane is never negative.
Otherwise a negative interval is below any minimum and never qualifies.

At most two pairs close in one block, since a block has at most four kept events
and one open event, and a pair is two neighbours in that order. Qualifier 0
takes the earlier pair and qualifier 1 the later one.

**Mark.** The block's mark is its earliest candidate (earliest in the order of
events), unless holdoff suppresses it. The mark carries the lane and fraction of
the marking event.

**Holdoff.** After a block with a mark, the next ``HOLDOFF`` valid blocks give no
mark. Their candidates are dropped, and pairing goes on unchanged. ``HOLDOFF`` =
0 lets consecutive blocks mark. A commit and a core reset end any holdoff.

The mark count is a 16-bit count of marks that wraps, cleared by a core reset.
It counts a block's mark at the edge that moves the block into stage 13.

Output
======

The output register presents each block L = 15 cycles after its capture.

.. list-table::
   :header-rows: 1

   * - output
     - value
   * - ``smp_out_valid``
     - the block's valid bit
   * - ``smp_out_data``
     - the block's samples when valid; otherwise the samples of the last valid
       block that left, and undefined until a valid block has left after a core
       reset
   * - ``trg_valid``
     - 1 when the block is valid and has a mark
   * - ``trg_lane``, ``trg_frac``
     - the mark's lane and fraction when ``trg_valid`` is 1, otherwise 0

Settings and commit
===================

The settings are written over the register port into shadow registers in the
``clk_reg`` domain, and take effect at the next load. A load is started by a
write to ``COMMIT``, and automatically after a reset of either domain (see
Resets).

The register side raises its load request. The core sees it through a two-flop
synchronizer and attaches a marker to the next block that it captures, valid or
empty. Each stage copies its settings from the shadow registers when the marker
reaches it: thresholds at stage 1, slope bounds at stage 2, thresholds T at stage
5, mode and limits at stages 10 to 12, holdoff at stage 13. The marked block and
every later block are therefore judged entirely with the new settings, and every
earlier block entirely with the old ones. The first marked block starts with
both window bits unknown, no open event and no holdoff.

The core answers the request when the marker has passed stage 13, and the
register side acknowledges the ``COMMIT`` write once the request and the answer
have both fallen again. The shadow registers cannot change meanwhile, because the
register port takes no other access while a load is in progress. The marker
travels in the next core cycle whether or not samples arrive, so a commit
completes in bounded time with the converter idle. The exact cycles are in the
interface specification, section Crossing timing.

.. list-table:: Settings
   :header-rows: 1

   * - setting
     - register
     - width
     - reset value
   * - mode, slope rule
     - ``CONTROL``
     - 3 + 1
     - 0 (off)
   * - L
     - ``LOWER``
     - 10, signed
     - -512
   * - U
     - ``UPPER``
     - 10, signed
     - 511
   * - H
     - ``HYSTERESIS``
     - 9, unsigned
     - 0
   * - slope bounds
     - ``SLOPE_MIN``, ``SLOPE_MAX``
     - 13, signed
     - -4,096 and 4,095
   * - interval limits
     - ``WIDTH_MIN``, ``WIDTH_MAX``
     - 24, unsigned, 1/32 sample
     - 0 and 16,777,215
   * - holdoff
     - ``HOLDOFF``
     - 16, valid blocks
     - 0

With the reset values no sample can clear the lower bit or set the upper bit, so
the block finds no events and gives no marks until it is programmed.

Resets
======

Each reset pin is asynchronous at the boundary. It enters its domain through a
two-flop synchronizer, and every flop of the domain then has a synchronous
reset, so the domain's clock must run during reset. A domain is in reset from
the third edge of its clock after its pin falls until the third edge after the
pin rises, that edge excluded. The pin must stay low for at least three cycles of
its clock.

**Core reset alone.** Every core register returns to its reset value: the
pipeline's blocks are lost, ``smp_out_valid`` and ``trg_valid`` are low, the
window bits are unknown, the history is zero, the block count, overrun count and
mark count are zero, the event file is empty, and each stage's settings copy
holds the reset values of the table above. The input register ignores
``smp_in_valid`` while the core is in reset. The first block accepted is the one
captured at the third ``clk_core`` edge after ``rst_core_n`` rises, and
``smp_in_valid`` must stay low before it: a valid block offered earlier is
dropped. A chip that needs its channels aligned to the block releases
``rst_core_n`` synchronously to ``clk_core``, within the sample inputs' budget
(interface specification, section Timing at the ports), so that every instance
accepts its first block at the same edge.

When the core leaves reset it signals that it needs a load, and the register
side loads the shadow registers as if ``COMMIT`` had been written. The core keeps
the need, by a flag of its own, until a load that started after the reset has
completed, so that a reset too short for the register side to see is still
followed by a load. Until that load has completed, the register port
accepts no read of core-domain status. The blocks before the load are judged
with the reset values, which find no events.

**Register reset alone.** The shadow registers return to their reset values and
the register port abandons any transfer in progress without acknowledging it.
When the register side leaves reset, it loads the reset values into the core as
if ``COMMIT`` had been written, so that the core always runs on what the
registers read back. The core's pipeline, counts and event file are not
affected. A register reset while a load is in progress can leave the blocks of
that load judged with a mix of old values and reset values, and the load that
follows the reset ends the mix. That load has a marker of its own, since the
register side first flushes the core, which abandons the cut load's marker
(interface specification, section Crossing timing). Mix or not, every block is
interpolated with the thresholds that it was compared against.

No port accepts a transfer while the logic behind it is in reset. The register
port's behaviour at each combination is listed in the interface specification.

Size
====

The hand-off sheet estimates about 46,000 cells on ASAP7 and 29,000 on IHP,
and names the event file's depth as the setting that moves the size most. We
set ``EVENT_DEPTH`` to 24, the largest accepted value, which brings
``trig_asap7`` nearest its estimate. Synthesis then gives, buffers and ties
aside, 26,389 cells on ASAP7 and 27,728 on IHP (run trial-2 in the run
records). IHP lands 4% below its estimate, but ASAP7 lands 43% below. Both kits
map this RTL to about the same number of cells, while the estimate assumed
ASAP7 would need 1.6 times as many. We therefore take about 27,000 cells as the
planned size on ASAP7. Nothing was added to reach the estimate, and no function
was cut.

Outline
=======

The outline is a rectangle 1.2 times as wide as it is tall, sized so that the
cells fill 58% of the core after the first placement. The derivation is in the
physical plan, section Outline. At ``EVENT_DEPTH`` = 24 (run trial-2) it gives:

.. list-table::
   :header-rows: 1

   * - level
     - core
     - core area
     - die
     - die area
   * - ``trig_asap7``
     - 94.176 x 77.760 um
     - 7,323.1 um2
     - 98.496 x 82.080 um
     - 8,084.6 um2
   * - ``trig_ihp``
     - 1,100.16 x 910.98 um
     - 1,002,223.8 um2
     - 1,120.32 x 933.66 um
     - 1,045,998.0 um2

These are the figures to add to the limits when the RTL is frozen.

Clocking and test
=================

``clk_core`` and ``clk_reg`` are asynchronous. They may run at any ratio, and
``clk_reg`` may stop while its domain is out of reset, which only delays the
register port. Every crossing is either a two-flop synchronizer (module
``sync_cell``) or data held stable by a four-phase handshake whose enable comes
from such a synchronizer: the shadow settings (held by the load handshake) and
the status snapshot (held by the snapshot handshake). A register reset can
change the shadow settings under a load, and the flush that follows it
abandons that load's marker (interface specification, section Crossing
timing).

Clock gates are instances of the wrapper ``clock_gate``, which has one file for
each kit: one gate for each 160-bit stage of the sample delay line, enabled by
that stage's valid bit, one for each stage's settings copy, and one for each
event file entry. Their test enable is ``scan_en``.

Full scan uses eight chains, seven on ``clk_core`` and one on ``clk_reg``,
stitched by location after placement, one clock group (the flops behind one
clock gate, or the ungated ones) after another, with no chain ending on a
synchronizer's first stage. Mode ``func`` holds ``scan_en`` at 0 and times capture at the
functional periods. Mode ``shift`` runs both clocks at the shift period (10 ns on ASAP7,
40 ns on IHP) and leaves ``scan_en`` free, so it times shifting, a capture at the shift
clock and ``scan_en`` itself: its path from the port to every scan flop's scan enable and
every clock gate's test enable, on both clocks. The tester drives ``scan_en`` from a
register on the shift clocks, as it drives ``scan_in``, so it gets the scan ports' input
delay of 30% of the shift period (3 ns on ASAP7, 12 ns on IHP) and a minimum of 0.
