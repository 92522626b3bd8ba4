=============
Design review
=============

The architecture plan was reviewed against the requirements before design work
began, by reviewers who had no part in the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan added S1 to S5. The plan and the specification were then fixed as the
table says. The last column names the bench run (``+test=NAME`` of the top-level
testbench) or the run record that covers the row, and says where that is still
to come.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Block A has lane 15 = -300, an invalid cycle follows, then block B has
       lane 0 = 0 with an entry at lane 0. The gather took x0 from the empty
       block one stage ahead and divided by zero, where f = 23 is right.
     - serious
     - The last valid block's history travels with each block to stage 5, and
       x0 of lane 0 comes from it.
     - bench ``gaps``
   * - R2
     - L = -100, U = 100, H = 10, lane 6 steps from -200 to 200. With one
       window state the sample lands outside the inner band, the state stays
       outside and the rising transition is never seen.
     - serious
     - Two window bits, lower and upper. A jump across the window gives an
       entry and an exit in the same lane on the same x0 and x1.
     - bench ``jumps``
   * - R3
     - The 14-bit block count wraps every 16,384 valid blocks: an inside pulse
       of 16,875 blocks measured 491 and qualified under a short maximum.
     - serious
     - A 15-bit saturating age of the open event gives the interval across
       blocks, and a saturated age exceeds any maximum. The range is stated in
       the specification.
     - bench ``long``
   * - R4
     - A commit loaded all settings in one cycle, so an exit found against
       U = 100 was interpolated against a new U = 40 (-70 for 6).
     - serious
     - A marker travels with the first block after the load, and each stage's
       copy loads when the marker reaches it.
     - bench ``commit``, ``workload``
   * - R5
     - After a commit or a reset, T could lie outside [x0, x1): x1 - x0 = 0,
       or a quotient of 4,800.
     - moderate
     - Both window bits are unknown after a commit or a reset, and an event
       needs a known bit, so T always lies in range and no guard is needed. The
       interpolator asserts it.
     - bench ``commit``, ``core_reset``
   * - R6
     - A core reset alone left the core on reset settings while the shadow
       registers read back the programmed ones, and a reset during the commit
       handshake had two outcomes.
     - serious
     - The core keeps a need for a load from its reset until a load that
       started after it has completed. The register side answers it with an
       automatic load and acknowledges no core-domain access before.
     - bench ``core_reset``
   * - R7
     - An overrun that dropped an even number of events paired events across
       the dropped ones (7 samples real, 11 measured).
     - moderate
     - The packer flags an overrun block, and the qualifiers discard an open
       event at its end.
     - bench ``overrun``
   * - R8
     - The interpolator stage with the subtraction and two restoring steps took
       6.98 ns against 5.333 ns on IHP and 914 ps against 800 ps on ASAP7.
     - serious
     - Stage 6 holds the magnitudes and the first quotient bit, stages 7 and 8
       two bits each.
     - placed timing of stages 6 to 8 on both kits, run trial-2: at least
       +120 ps (ASAP7) and +0.85 ns (IHP)
   * - R9
     - The qualifier's subtraction, two compares and AND took 5.38 to 5.78 ns on
       IHP.
     - moderate
     - The interval has stage 11 and the compare stage 12, as three-operand
       sums. L is 15.
     - placed timing of stages 11 to 13 on IHP, run trial-2: at least
       +0.92 ns
   * - R10
     - The block took the whole 3% IR-drop limit, while chip and block drops
       add.
     - serious, not adopted
     - The 3% is the figure that the requirements give this partition. The
       analysis feeds the grid only where the chip's straps cross the block's
       pins, at the pitch stated in the integration notes, section Power.
     - ``signoff ir`` with power sources at that pitch, both levels, run
       pass-3: 0.131% on IHP and 1.15% on ASAP7 (signed-off databases)
   * - R11
     - The ASAP7 output budget seemed smaller than clock insertion plus
       clock-to-output (404 against 376 ps).
     - not a fault
     - Port budgets count from the mean clock arrival, so insertion cancels.
       The remaining risk is port-register skew, held to 30 ps.
     - ``signoff clocks`` and ``scripts/port_timing.tcl``, run pass-3: port
       registers within 18.3 ps of the mean on ASAP7 and 0.094 ns on IHP; worst
       port setup slack 214 ps on ASAP7 and 1.452 ns on IHP. The per-port
       table of the integration notes (section Port timing, sign-off's
       parasitics): worst setup at a sample, mark or register port 226.1 ps
       (``smp_out_valid``) and 1.393 ns (``smp_out_data[16]``), worst hold
       7.2 ps (``smp_in_data[108]``) and 0.026 ns (``smp_in_data[7]``)
   * - R12
     - The event file read loop with a binary pointer was 5.3 to 5.9 ns on IHP.
     - near miss
     - One-hot pointers.
     - placed timing of the event file on IHP, run trial-2: +0.69 ns (write)
       and +0.63 ns (read and pairing)
   * - S1
     - L = -100, U = 100, H = 20, state below; the signal goes -150, then 90
       for 1,000 samples, then 150. With one three-valued state, 90 keeps
       "below", no entry is seen at the first jump, and at 150 a pulse of 5/32
       sample is measured instead of about 1,000 samples.
     - serious
     - Two independent hysteresis bits, each with its own prefix (the fix of
       R2 takes this form). The first jump now gives an entry with f = 9.
     - bench ``jumps``
   * - S2
     - Edge mode: an entry in block 100 waited for a complete pair, and block
       100 left without its mark. Outside-width mode: an exit could never open
       a pair.
     - serious
     - Each mode names its opening and closing events, and the pairing at
       stage 10 follows the mode. Edge modes need no pair and mark the block of
       the event.
     - bench ``modes``
   * - S3
     - With the converter idle, a commit waited for a valid block to carry the
       marker, so the acknowledge never came and the port stayed occupied.
     - serious
     - The marker travels with the next block, valid or empty.
     - bench ``commit`` (commit with ``smp_in_valid`` low throughout)
   * - S4
     - A core reset of 5 ns on ASAP7 fell between two ``clk_reg`` edges; the
       register side never saw it and started no load, so the core ran on reset
       settings.
     - serious
     - The core's own ready flag, cleared by reset and set only by a load that
       started after it, is what the register side watches. Until it loads, the
       reset settings find no events.
     - bench ``core_reset`` (short reset)
   * - S5
     - Blocks sent just after ``rst_core_n`` rose were dropped by the
       synchronizer delay, and instances released at different phases started a
       block apart.
     - moderate
     - The interface states that the first block is accepted at the third
       ``clk_core`` edge after the release, and that a chip releases the reset
       synchronously where channels must align.
     - bench ``core_reset`` (first accepted block)
