=================================
Trial netlist through placement
=================================

The first full RTL was synthesized and placed on both kits at the required
clocks, with scan flops and clock gates in, to find the long paths while the
RTL can still move.

trial-1
=======

RTL of commit 55009ee (``EVENT_DEPTH`` = 16), region guides seeded on both kits.
ASAP7 placed with +71.6 ps of slack. IHP failed by 1.62 ns over 166 endpoints.
Grouped by start and end register, the failing paths were:

.. code-block:: text

    -1.624  u_front/s2_lower_value -> u_front/s3_inner_total
    -1.611  u_front/s3_inner_total -> u_front/u_overrun/count
    -1.466  u_front/u_input/data   -> u_front/s1_slope
    -1.023  scan_en                -> u_sample_delay/g_stage
    -0.572  u_pair_select/s10_close_pos -> u_qualifier/s11_interval_second
    -0.365  u_front/s3_lower_event -> u_front/s4_slot_kind

Two causes stood out. The count of a block's events, an adder tree over 32
flags, came after the carry merge in stage 3 (30 cells deep on IHP), and the
overrun count added the dropped events to its 16-bit sum in the same stage as
the total was split at four. And the seeded region guides made IHP much worse:
with 5% of the cells seeded the placer added about 7,000 buffers and left
clumps. Unguided, the same RTL placed at +0.14 ns, and with 1% seeded at
-0.22 ns, while on ASAP7 the guides cost only 11.5 ps (+71.5 against +83.0 ps).
The slope and qualifier paths were slow mostly from slew on minimum cells before
any timing repair, so we left their RTL alone.

Fixes for trial-2:

* Stage 3 now registers four partial sums of the event count. Stage 4 adds them,
  stage 5 splits the total into kept and dropped events, and the overrun count
  takes the dropped events at the edge into stage 6. The latency is unchanged,
  and the specification states the new edge.
* IHP places without guides until the guide method is reworked.
* ``EVENT_DEPTH`` set to 24, the value that brings ``trig_asap7`` nearest its
  planned 46,000 cells (see below).

trial-2
=======

Working tree after commit 3d70ea4, with the fixes above. Both levels pass the
floorplan check (utilization, aspect, pin sides and order, scan flops, SLVT
share). Synthesized cells:

.. list-table::
   :header-rows: 1

   * - figure
     - ``trig_asap7``
     - ``trig_ihp``
   * - synthesized cells, all
     - 28,154
     - 29,167
   * - logic cells (buffers and ties aside)
     - 26,389
     - 27,728
   * - planned
     - 46,000
     - 29,000
   * - synthesized area
     - 3,807.8 um2
     - 455,718 um2
   * - core
     - 94.176 x 77.760 um
     - 1,100.16 x 910.98 um
   * - utilization after placement
     - 57.3%
     - 58.2%
   * - WNS at placement
     - +124.2 ps
     - +0.268 ns
   * - SLVT share
     - 26.0%
     - (no Vt flavours)

The worst ASAP7 paths are the first interpolator step and the slope, both with
over 120 ps to spare:

.. code-block:: text

    u_front/s5_before_term[7] -> g_interpolator[0].u_interpolator/s6_remainder[1]  124.19
    u_front/u_input/data[70]  -> u_front/s1_slope[141]                             134.08
    u_event_file/read_pointer[17] -> u_pair_select/s10_open_pos[1]                134.79

On IHP the worst paths start at ``u_front/s8_valid`` and end in the event file's
entries (+0.27 ns), the fan-out of the write enables.

The cell count with ``EVENT_DEPTH`` at its largest legal value is 26,389 on
ASAP7, 43% below the plan, while IHP lands 4% below its 29,000. Nothing is
padded or cut to close the gap; the specification records the measured size.

Stage timing for the design review
----------------------------------

The design review asked for the placed timing of the interpolator stages (R8),
the qualifier stages (R9) and the event file (R12) at the slow corner on both
kits. ``scripts/stage_timing.tcl`` reads a placed database of the trial-2 RTL
(placed again with the scan chains stitched, the first step of the routing
pass) with the functional SDC, placement parasitics and ideal clocks, and
gives the worst slack into each stage's registers:

.. list-table::
   :header-rows: 1

   * - stage
     - ASAP7 (ps)
     - IHP (ns)
   * - 6, interpolator magnitudes and first bit
     - +120.6
     - +1.421
   * - 7, interpolator
     - +161.0
     - +0.846
   * - 8, interpolator fraction
     - +242.6
     - +2.448
   * - 9, event file write
     - +205.8
     - +0.686
   * - 10, event file read and pairing
     - +135.8
     - +0.629
   * - 11, interval
     - +365.4
     - +1.576
   * - 12, compare
     - +341.6
     - +1.714
   * - 13, holdoff and merge
     - +351.4
     - +0.916

Every stage that the review named fits its cycle at placement on both kits,
with the one-hot event file pointers and the split interpolator and qualifier.
These figures come before the clock tree and routing, which will move them.

Not run: clock tree, routing, hold, and the plan's IR-drop feed.

.. image:: images/trial_asap7_placed.png

.. image:: images/trial_ihp_placed.png

The pictures colour cells by region: blue the sample delay line, green the lane
logic, orange the window spine and interpolators, purple the event file and
qualifiers, red the mark and output, brown the register strip.
