============
Verification
============

The top-level testbench (``tb/trig_tb.sv``) drives ``trig_top`` from its ports
only and compares every output in every cycle, valid or not, with a reference
model (``tb/trig_model.sv``). The model was written from the specification and
the interface alone. It processes each valid block sample by sample, keeps the
window bits, open event, holdoff and counts as plain variables, and delays each
block's outputs by 15 cycles. It also models the register side and the two-flop
crossings edge by edge, so it knows the block at which each load takes effect.
The two clocks' edges never coincide in the bench: ``clk_reg`` is offset by
0.173 ns.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - valid input every cycle, modes 1 to 7 then 0 committed in turn during
       traffic; prints the throughput and the window used for power
   * - ``modes``
     - each mode with and without the slope rule, slope bounds met exactly,
       width limits met exactly at both ends, holdoff 0, 1 and 5
   * - ``gaps``
     - an invalid cycle between blocks with an event at lane 0 (f = 23), exits
       at lanes 15 and 0 across gaps, age counted in valid blocks only
   * - ``jumps``
     - the far-band jump (entry f = 9, exit f = 5), one-sample full-window
       steps, full-scale square waves in the pulse-width and transition modes
   * - ``long``
     - a pulse longer than 16,384 valid blocks against a short maximum (no
       mark) and against a long minimum equal to its width (mark)
   * - ``commit``
     - commits of thresholds, limits and mode with events in flight, a commit
       that moves the window onto a steady signal, a commit with the input idle
   * - ``core_reset``
     - a core reset in mid-traffic after a commit, accesses in the first cycle
       after it, a short reset between two ``clk_reg`` edges, the first
       accepted block, a core reset during a commit at eight phases
   * - ``reg_reset``
     - a register reset in mid-traffic and in mid-transfer, an access at the
       first edge out of reset, a register reset while the core is in reset
   * - ``overrun``
     - six transitions then an exit in the next block (no mark), against a
       four-transition control (mark)
   * - ``registers``
     - reset values, ``ID``, unused addresses, back-to-back requests, every
       ``EVENT_INDEX``, status reads on a running core
   * - ``random`` (two seeds)
     - random settings, signals, gaps, commits and reads

Every run prints ``FIGURE latency_cycles``, measured from the data (15 in every
run), and the workload prints ``FIGURE samples_per_cycle`` (16).

Results
=======

Run with ``signoff run --only lock,design,bench,coverage`` and ``--only
mutants`` on commit f1f56a7:

* all 12 runs pass on both levels, in 2.3 s (ASAP7 clocks) and 1.3 s (IHP) of
  simulation;
* coverage: 100% of lines and 99.35% of branches;
* mutants: 28 of 30 drawn over all modules and 20 of 20 in control logic.

Weaknesses
==========

These are known and listed here rather than hidden:

* Two mutants survive. The reset value of ``s8_count`` in ``trig_front`` is
  never observed, because every reader qualifies the count by the block's valid
  bit. The inverted condition on ``status_select`` in ``register_port`` changes
  nothing that a requester following the protocol can see, because the address
  is held for the whole transfer.
* Age saturation at 32,767 blocks (the only branch not reached) and the
  saturation of ``OVERRUN_COUNT`` at 65,535 are too long to simulate.
* A core reset during a load or a status read, and a register reset during a
  load, have no cycle-exact check: the bench checks that the transfer ends
  within a bound, that ``STATUS`` is right on an idle input, and that the core
  then runs on the shadow values.

Four-state check
================

``scripts/xcheck.sh`` runs the RTL in Icarus Verilog with four-state values and
fails if any control output (``smp_out_valid``, ``trg_*``, ``reg_ack``,
``reg_rdata``, ``scan_out``) is X or Z at a sampled edge after both resets have
acted. It passes on both levels. It was seen to fail on a copy of the RTL in
which ``load_req`` lost its reset (``XCHECK FAIL 11 of 242 sampled edges``).
The clock-gate cells are modelled behaviourally (``tests/xcheck_cells.v``),
because the kits' Verilog models take their inputs through specify-delayed
nets that Icarus leaves undriven.
