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

Own checks of the layout
========================

Four scripts judge what sign-off does not measure in the layout, and
``scripts/check_floorplan.py`` judges the placement. Each was run through its
make target once on a good database and once on a copy spoiled in one respect,
with ``BUILD_DIR``, ``FINAL_ODB``, ``OWN_WORK``, ``IR_DIR`` and ``signoff_odb``
set to scratch copies. The databases are those of run pass-1: the routed
trig_ihp database (``final.odb``) with the flow's chain list, its ECO
(``eco.odb``), and the trig_asap7 database after clock-tree synthesis. The floorplan
check needs a placed database, so it was run on the placed trig_asap7 database
of the run that followed pass-1.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - script
     - checks and bar
     - bad input and failure
     - good input and result
   * - ``scan_shift.sh`` (``make scan-shift``)
     - traces the eight chains of the netlist written from the database,
       compares them with the flow's chain list and shifts a pseudo-random
       stream through all of them in Verilator. Every flop must be in one
       chain and no bit may come out wrong.
     - pass-1 ``final.odb`` with the SCD pin of
       ``u_front/u_stage2_samples/data[99]`` put back on its own D net, as it
       is before stitching: ``SCAN TRACE FAIL: chain 2 forks after flop
       u_front/u_stage1_samples/data[99]$_DFF_P_``
     - pass-1 ``final.odb`` and its list: ``SCAN SHIFT PASS: 8 chains, 1414
       shift cycles``
   * - ``port_timing.tcl`` (``make port-timing``)
     - setup slack at every port of the sample, mark and register interfaces
       (func mode, slow corner, extracted parasitics) must not be negative,
       and every ``clk_core`` port register must be clocked within 30 ps
       (ASAP7) or 0.107 ns (IHP) of the mean arrival
     - pass-1 ``final.odb`` with the clock pin of ``u_front/u_input/data[10]``
       moved behind two ``sg13g2_buf_2``: ``smp_in_data[10]: register
       u_front/u_input/data[10]$_DFF_P_ is clocked +0.230 ns from the mean``
     - pass-1 ``final.odb``: ``PORT TIMING PASS: worst slack 1.497 ns at
       smp_out_data[68], port-register skew up to 0.071 ns (limit 0.107)``
   * - ``check_layout.py`` (``make layout-check``)
     - signal and clock nets no higher than Metal5 (M7 on ASAP7), supply wires
       no higher than TopMetal1 (M7), supply pins on that layer only, no other
       shapes above it, at most 32% SLVT cells on ASAP7
     - pass-1 ``eco.odb`` with a 10 um TopMetal1 segment added to the wire of
       ``smp_in_valid``: ``FAIL signal and clock nets above Metal5: 1
       ['smp_in_valid (TopMetal1)']``
     - pass-1 ``eco.odb``: ``LAYOUT CHECK PASS``, 38,007 signal nets routed
   * - ``current_density.py`` (``make current-density-level``)
     - current of every VDD and VSS grid segment and via from the drop
       analysis must stay within the technology LEF's ``DCCURRENTDENSITY
       AVERAGE`` times its width or number of cuts
     - pass-1 ``eco.odb`` with the current of the worst VSS Metal1 segment
       raised tenfold: ``VSS: 1 over the limit, among them ['Metal1 at
       (1009.85, 351.54), 0.44 um wide, 1.3790 of 0.4400 mA']``
     - pass-1 ``eco.odb``: ``CURRENT DENSITY PASS: 2 nets within the
       technology LEF's limits``, worst 31.3% of the limit (Metal1)
   * - ``check_floorplan.py`` (``make check-floorplan``)
     - die and core aspect 1.2 within 1%, utilization 58% within 3 points,
       flow settings, layers, pin sides and order, scan flops, SLVT share
     - the placed trig_asap7 database with its die made square: ``FAIL die
       98.496 x 98.496 um, aspect 1.0000 (target 1.2 within 1%)``
     - the same database as placed: ``FLOORPLAN CHECK PASS``, utilization
       57.1%

The IHP bar on port-register skew is the project's own. It is a third of the
0.3 ns that sign-off allows, so that skew takes little of the port budgets.

Three further runs cover parts that the table does not. With the scan enable
of one chain-4 flop moved onto ``smp_in_valid``, the trace still passes because
it takes the enable as asserted at every flop, and the bench fails
(``chain 4: 699 flops, upright, 716 bits out, 361 wrong``). On the trig_asap7
clock-tree database, 4,000 cells swapped to their SLVT twins raise the share
from 22.0% to 34.1% (``FAIL SLVT 34.1% of 33246 cells (at most 32%)``). That
database is not routed, so the layout check fails on it either way
(``FAIL 0 signal nets routed``). With the VSS currents alone the current
density check fails (``no currents for VDD``).

The drop analysis of pass-1 left currents for VSS only. The VDD currents were
made by running the solver deck of that analysis again with the VDD net, fed
at the VDD points of ``signoff/trig_ihp.toml``.

Two results concern the databases rather than the checks. The pass-1 ECO
database misses the IHP skew bar at 61 input ports (up to +0.114 ns), which is
why the good port run used ``final.odb``. The floorplan check fails on the
clock-tree database (utilization 65.8%), because clock buffers and repair add
cells after placement.

No check passed a spoiled input in these runs.
