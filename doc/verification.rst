============
Verification
============

The top-level testbench (``tb/trig_tb.sv``) drives ``trig_top`` from its ports
only and compares every output in every cycle, valid or not, with a reference
model (``tb/trig_model.sv``). The model was written from the specification and
the interface alone. It processes each valid block sample by sample, keeps the
window bits, open event, holdoff and counts as plain variables, and delays each
block's outputs by 15 cycles. It also models the register side and the two-flop
crossings edge by edge, so it knows the block at which each load takes effect
and the cycle of every ``reg_ack``. It follows the handshakes, the flush after
a register reset among them, through resets of either domain at any phase. The
only outputs that it leaves unpredicted are the marks of blocks that a register
reset leaves judged with a mix of settings, and the counts after them until the
run reads them back (see Register reset during a load). The two clocks' edges
never coincide in the bench: ``clk_reg`` is offset by 0.173 ns. Each run starts
with both domains in reset, and its first status read waits until the first
load is complete; accesses during that load are left to the reset runs.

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
     - each mode with and without the slope rule, each with ``HOLDOFF`` 0 and
       6, slope bounds met exactly, width limits met exactly at both ends,
       holdoff 0, 1 and 5 against ``MARK_COUNT``
   * - ``gaps``
     - an invalid cycle between blocks with an event at lane 0 (f = 23), exits
       at lanes 15 and 0 across gaps, age counted in valid blocks only
   * - ``jumps``
     - the far-band jump (entry f = 9, exit f = 5), one-sample full-window
       steps, full-scale square waves in the pulse-width and transition modes
   * - ``long``
     - pulses longer than the 14-bit block count, and pulses at the age limit
       of 32,767 blocks (see Age and overrun saturation)
   * - ``commit``
     - commits of thresholds, limits and mode with events in flight, a commit
       that moves the window onto a steady signal, a commit with the input idle
   * - ``core_reset``
     - a core reset in mid-traffic after a commit, accesses in the first cycle
       after it, a short reset between two ``clk_reg`` edges, the first
       accepted block, a core reset at every phase of a commit and of a status
       read (see Resets during transfers)
   * - ``reg_reset``
     - a register reset in mid-traffic and in mid-transfer, at every
       ``clk_reg`` edge of a commit, an access at the first edge out of reset,
       a register reset while the core is in reset
   * - ``overrun``
     - six transitions then an exit in the next block (no mark), against a
       four-transition control (mark), dense overruns in every mode, and
       ``OVERRUN_COUNT`` taken to saturation
   * - ``registers``
     - reset values, ``ID``, unused addresses, back-to-back requests, every
       ``EVENT_INDEX``, status reads on a running core
   * - ``random`` (two seeds)
     - random settings, signals, gaps, commits and reads
   * - ``cut_commit`` (``clk_core`` 5.333 ns, ``clk_reg`` 19.98 ns)
     - a register reset of three cycles at every ``clk_reg`` edge of a
       ``COMMIT``'s load, from its marker's first core cycles to past the last
       stage copy, on a steady input, the first case aimed at the fault of the
       old marker answering the next load; then a crossing of the committed
       lower threshold, which must give no event and no mark, and the shadow
       registers and counts read back (see Register reset during a load)
   * - ``cut_commit_traffic`` (5.333 ns, 19.98 ns)
     - the same with samples crossing the thresholds of both settings
       throughout, through the blocks of the cut load; ``MARK_COUNT`` against
       the marks that left the block
   * - ``cut_commit_traffic`` (3 ns, 1.3 ns)
     - the same with ``clk_reg`` faster than ``clk_core``, from a reset before
       the marker on, so that the load of the reset values waits behind the
       abandoned marker

Sign-off takes at most twelve runs from a bench list, so some tests share a
run: ``gaps+jumps``, ``registers+overrun`` and
``cut_commit+cut_commit_traffic`` (at 5.333 ns and 19.98 ns) run one after the
other in one simulation, each with its own watchdog budget. The cut commit runs
keep the clocks given here on both levels. Every run prints ``FIGURE
latency_cycles``, measured from the data (15 in every run), and the workload
prints ``FIGURE samples_per_cycle`` (16).

Latency in every trigger mode
=============================

The latency is measured from the data. Each block leaving the output is
matched by its samples with the block captured, and a run fails if the latency
differs between blocks. The model delays every block by 15 cycles, so any other
latency fails too. A mark is checked against the model in the cycle in which
the model expects it, so a mark that leaves with another block fails the run
even when the samples are on time. At the end of each run the
bench prints one line for each combination of mode, slope rule and holdoff
(zero or not) that the run used, with the valid blocks, the marks, the blocks
whose candidate holdoff dropped, the blocks whose candidate the slope rule
refused, and the latency of the marked blocks. That latency was 15 in every
combination that marked.

The table gives the marks of each combination, run by run, on the ASAP7
clocks. The cut commit runs are counted at their own clocks,
``cut_commit+cut_commit_traffic`` first, and without the blocks judged with a
mix of settings. Mode 0 gives no candidate, so its cells check that no
mark appears. Every cell of modes 1 to 7 has marks in ``modes`` and in most of
the other runs listed. A run listed with no marks used the combination without
a candidate getting through. In ``modes`` each cell of modes 1 to 7 with
holdoff also has candidates dropped by the holdoff (1 to 40 blocks), and each
cell with the slope rule has candidates refused by it (3 to 45 blocks).

.. list-table:: Marks by mode, slope rule and holdoff (ASAP7 clocks)
   :header-rows: 1
   :widths: 7 20 7 33 33

   * - ``MODE``
     - name
     - ``SLOPE``
     - runs (marks), ``HOLDOFF`` 0
     - runs (marks), ``HOLDOFF`` above 0
   * - 0
     - off
     - 0
     - ``core_reset`` (0), ``cut_commit+cut_commit_traffic`` (0), ``cut_commit_traffic`` (0), ``modes`` (0), ``random`` seed 1 (0), ``random`` seed 2 (0), ``reg_reset`` (0)
     - ``modes`` (0)
   * - 0
     - off
     - 1
     - ``modes`` (0), ``random`` seed 2 (0)
     - ``modes`` (0), ``workload`` (0)
   * - 1
     - edge, entry
     - 0
     - ``commit`` (1), ``core_reset`` (275), ``cut_commit+cut_commit_traffic`` (368), ``cut_commit_traffic`` (152), ``gaps`` (2), ``jumps`` (2), ``modes`` (20), ``overrun`` (9), ``random`` seed 1 (42), ``workload`` (199)
     - ``modes`` (6), ``random`` seed 2 (18)
   * - 1
     - edge, entry
     - 1
     - ``modes`` (12), ``random`` seed 1 (60), ``random`` seed 2 (160)
     - ``modes`` (6), ``random`` seed 1 (14)
   * - 2
     - edge, exit
     - 0
     - ``core_reset`` (41), ``gaps`` (2), ``jumps`` (2), ``modes`` (19), ``overrun`` (9), ``random`` seed 1 (134), ``random`` seed 2 (110)
     - ``modes`` (6), ``random`` seed 1 (48)
   * - 2
     - edge, exit
     - 1
     - ``modes`` (27), ``random`` seed 1 (63)
     - ``modes`` (5), ``workload`` (138)
   * - 3
     - edge, either
     - 0
     - ``commit`` (0), ``core_reset`` (436), ``cut_commit+cut_commit_traffic`` (3295), ``cut_commit_traffic`` (983), ``modes`` (43), ``overrun`` (2368), ``reg_reset`` (2), ``registers`` (2107), ``workload`` (230)
     - ``modes`` (16), ``random`` seed 1 (38), ``reg_reset`` (50), ``workload`` (134)
   * - 3
     - edge, either
     - 1
     - ``gaps`` (15), ``modes`` (84)
     - ``modes`` (6)
   * - 4
     - pulse width, inside
     - 0
     - ``commit`` (361), ``gaps`` (13), ``jumps`` (50), ``long`` (2), ``modes`` (20), ``overrun`` (12)
     - ``modes`` (6), ``workload`` (50)
   * - 4
     - pulse width, inside
     - 1
     - ``modes`` (10), ``random`` seed 2 (4)
     - ``modes`` (5)
   * - 5
     - pulse width, outside
     - 0
     - ``gaps`` (23), ``modes`` (19), ``overrun`` (9), ``random`` seed 2 (15)
     - ``modes`` (5)
   * - 5
     - pulse width, outside
     - 1
     - ``jumps`` (49), ``modes`` (11), ``workload`` (206)
     - ``modes`` (5)
   * - 6
     - transition time, rising
     - 0
     - ``gaps`` (5), ``jumps`` (43), ``modes`` (9), ``overrun`` (5), ``random`` seed 1 (1)
     - ``modes`` (5), ``workload`` (28)
   * - 6
     - transition time, rising
     - 1
     - ``modes`` (6)
     - ``modes`` (5), ``random`` seed 1 (3)
   * - 7
     - transition time, falling
     - 0
     - ``gaps`` (5), ``jumps`` (1), ``modes`` (6), ``overrun`` (5), ``random`` seed 2 (0)
     - ``modes`` (3), ``workload`` (27)
   * - 7
     - transition time, falling
     - 1
     - ``jumps`` (43), ``modes`` (3), ``random`` seed 1 (0)
     - ``modes`` (2)

A deliberate fault in a copy of the repository shows that a change of one
mode's latency is caught. The patch ``tests/cases/mark_delay.patch`` passes the
mark of mode 6 through one extra register before stage 14, so that the marks of
that mode alone leave one cycle late. With it, ``signoff run
signoff/trig_asap7.toml --only lock,design,bench`` fails the six runs that mark
in mode 6 and passes the six that do not:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - first failing line
   * - ``workload``
     - ``BENCH FAIL t=3350000 core_edge=4186 reg_edge=335: trg_valid 0,
       expected 1 (expected lane 15 fraction 16)``
   * - ``modes``
     - ``BENCH FAIL t=2651000 core_edge=3313 reg_edge=265: trg_valid 0,
       expected 1 (expected lane 0 fraction 0)``
   * - ``gaps``
     - ``BENCH FAIL t=1928000 core_edge=2409 reg_edge=193: trg_valid 0,
       expected 1 (expected lane 9 fraction 0)``, then the assertion of
       ``output_stage`` that a mark has a valid block
   * - ``jumps``
     - ``BENCH FAIL t=1429000 core_edge=1785 reg_edge=143: trg_valid 0,
       expected 1 (expected lane 3 fraction 19)``, then the same assertion
   * - ``overrun``
     - ``BENCH FAIL t=2390000 core_edge=2986 reg_edge=239: trg_valid 0,
       expected 1 (expected lane 2 fraction 21)``
   * - ``random`` seed 1
     - ``BENCH FAIL t=1944000 core_edge=2429 reg_edge=195: trg_valid 0,
       expected 1 (expected lane 8 fraction 0)``

Age and overrun saturation
==========================

The ``long`` run sends five pulses inside the window in mode 4, each with its
entry at lane 5 (f = 23) and its exit at lane 9 (f = 10) of a later block, so
that the interval is 512 times the age plus 115. Invalid cycles inside the
pulses do not count. ``MARK_COUNT`` is read after each pulse.

.. list-table::
   :header-rows: 1

   * - age (valid blocks)
     - ``WIDTH_MIN``
     - ``WIDTH_MAX``
     - expected
   * - 16,484
     - 0
     - 102,400
     - no mark
   * - 16,484
     - 8,439,923
     - 8,439,923
     - mark at lane 9, f = 10
   * - 32,766
     - 16,776,307
     - 16,776,307
     - mark at lane 9, f = 10
   * - 32,767
     - 0
     - 16,777,215
     - no mark, the age is saturated
   * - 33,067
     - 0
     - 16,777,215
     - no mark, the age stays saturated

The third pulse is the longest interval that can be measured. The last two
would fit ``WIDTH_MAX`` if the age were not saturated, and the last would mark
if the counter wrapped instead. Copies of the RTL with the age counter wrapping
and with the saturation test removed each fail ``long`` at the closing block
of the pulse concerned.

The ``overrun`` run ends with a full-scale square wave of one-sample half
period, which crosses the whole window at every sample and so gives 32 events
in each block, 28 of them dropped. After enough blocks to bring
``OVERRUN_COUNT`` to less than 56 below 65,535, the count read back must equal
its value before plus 28 for each block. Two more overrun blocks take it to
saturation, and it must then read 65,535, and again after 40 more. Every read
is also compared exactly with the model at the snapshot edge. A copy of the RTL
whose count wraps instead fails ``overrun`` at the first read past saturation.

``long`` ends by filling the event file twice with overrun blocks, at block
counts 0x1555 and 0x2AAA, and reading every entry back through
``EVENT_INDEX`` and ``EVENT_ENTRY``, so that every bit of every entry's block
stamp is read at both values. It was added because the IHP draw of mutants
kept a survivor that the runs did not reach: bit 12 of entry 13's stamp stuck
at 0 (``u_event_file.g_entry[13].stored[24]``). With the sweep that mutant
fails ``long`` (``reg_rdata 8055b1af for address 00000014, expected
8155b1af``).

Resets during transfers
=======================

The interface specification states the outcome of a core reset during a load
or a status read, and of a register reset during any transfer (section Requests
that meet), and gives the timing of each crossing (section Crossing timing).
The model follows these rules edge by edge, and the runs below compare
``reg_ack`` and ``reg_rdata`` with it in every ``clk_reg`` cycle. Each case
also checks the stated outcome directly, and the bench counts the outcomes it
met.

A core reset of five cycles is placed at every phase of a commit, from one
that has already acted when the ``COMMIT`` arrives to one after its
acknowledge, every third core cycle on the ASAP7 clocks and every core cycle on
the IHP clocks. If the register side has not seen the load answer when the
reset begins, the ``COMMIT`` must be acknowledged after the core leaves reset.
If it has, another load must follow. Either way the next blocks must mark as
the shadow values require, in mode 1 or 2 and with a lower threshold that
differs from case to case. ``STATUS`` read on the idle core must show the reset
state.

A core reset is also placed at every second core cycle (ASAP7) or every core
cycle (IHP) of a status read of each of the four core-domain registers, from
before its acceptance to after its acknowledge. The read must return either the
value it had before the reset, acknowledged before the core was ready again, or
the value of the idle core after the reset (0 for all four), acknowledged after
the core became ready.

A register reset is placed at every ``clk_reg`` edge of a commit and at a few
edges after it. The ``COMMIT`` is abandoned, and the bench holds it, so it must
be acknowledged only after the automatic load of the reset values. The blocks
that follow must find no events. The input is idle from the cut load until
then, because the specification lets that load judge its blocks with a mix of
old values and reset values.

.. list-table:: Outcomes met (ASAP7 clocks, IHP clocks)
   :header-rows: 1
   :widths: 40 45 15

   * - case
     - outcome
     - cases
   * - core reset during a commit
     - answer not yet seen, answered after the reset
     - 12, 24
   * -
     - answer still on its way to the register side, so that the core's load
       after the reset completes unanswered
     - 4, 0
   * -
     - answer seen, another load by the register port
     - 17, 15
   * -
     - ``COMMIT`` acknowledged before the reset
     - 4, 16
   * - core reset around a status read
     - read complete before the reset
     - 3, 12
   * -
     - old value, acknowledged after the reset began
     - 18, 11
   * -
     - value of the idle core, after the load that follows the reset
     - 17, 9
   * - register reset during a commit
     - abandoned and taken anew after the load of the reset values
     - 4, 7
   * -
     - ``COMMIT`` acknowledged before the reset
     - 4, 4

Two of these outcomes depend on the phase of the reset against the crossing.
A read whose answer reaches the register side before the side sees the core not
ready completes with the status copied before the reset, even while the core is
in reset. When the load answer is still in the register side's synchronizer at
a core reset, the request falls unanswered, and the core's load after the reset
on the old request makes it ready. The interface states both (sections Crossing
timing and Requests that meet), and the model does the same.

Register reset during a load
============================

A register reset that begins while a load's marker is in flight changes the
shadow registers under it. The stage copies that the marker has passed hold the
new settings, and those still ahead of it take the reset values. The
specification leaves the blocks of such a load free up to the load of the reset
values that follows (section Resets). The flush handshake (interface
specification, section Crossing timing) gives that load a marker of its own, and
stage 5 interpolates with the thresholds of the stage 1 copy.

The model takes a load as cut when the register reset begins before the core
edge c + 13 of its marker, edge c being the one that captured the marked block.
From the marked block to the block before the next marker, the bench checks:

* the sample path, as in every cycle, and no mark on an empty block;
* no ``trg_lane`` or ``trg_frac`` without a mark, but not the mark itself;
* the RTL's own assertions, among them the interpolator's, which needs T to
  lie between x0 and x1;
* ``MARK_COUNT``, read back after these blocks, against the marks that left the
  block.

The window bits in ``STATUS`` are not compared from the first valid block of
the mix to the next marker. The counts and the event log are not compared from
there until the run reads them back and hands them to the model, once the
blocks of the mix have passed stage 13. Every block from the next marker on is
compared in full, so no block after the load of the reset values can be judged
with anything else. A register reset before the marker is put on a block leaves
no mix: a marker that the core still puts on for the old request takes the
reset values at every stage, and the model predicts those blocks.

Each case of the cut commit runs starts with the core on settings a
(``MODE`` 3, L = -100, U = 100, H = 10) and settings b (``MODE`` 1, L = -200,
U = 200, H = 10) in the shadow registers. A ``COMMIT`` is accepted at
``clk_reg`` edge a, and ``rst_reg_n`` falls for three cycles so that the
register domain is in reset from edge a + 1 + d, for d = 0, 1, 2 and so on,
each at four phases of ``clk_core`` when ``clk_reg`` is the slower clock. The
requester drops the ``COMMIT`` with the reset. After the load of the reset
values, the shadow registers must read their reset values, and samples that
cross b's thresholds must give no event (the write index in ``STATUS`` stays)
and no mark (``MARK_COUNT`` stays). ``cut_commit`` holds the input steady and
crosses b's lower threshold (-300, then 0) 600 core cycles after the load;
``cut_commit_traffic`` sends ramps and steps across both windows throughout.
Each run fails if its cases miss a reset 0.75 to 4.5 core cycles after the
marker, or 9 to 13 cycles after it, where the marker has passed the mode copy
but not every copy.

The old marker can answer the load of the reset values only if a port without
the flush raises that load's request early enough for the core to see it by
edge c + 14. After the shortest reset that is the case when four ``clk_reg``
cycles are shorter than 15 ``clk_core`` cycles. At 5.333 ns against 20 ns they
are 15.0009 cycles, so the request is seen at edge c + 15 at the earliest.
``cut_commit`` therefore runs ``clk_reg`` at 19.98 ns, 0.1% fast, and aims its
first case at a ``COMMIT`` phase at which the two meet; it fails if it finds
none. ``cut_commit_traffic`` runs at the IHP clocks, where the mix of the cut
load shows, and at 3 ns against 1.3 ns, where the flush is short and the load
of the reset values waits behind the abandoned marker.

.. list-table:: Cut commit runs (both levels alike)
   :header-rows: 1
   :widths: 22 44 34

   * - run
     - with the flush handshake
     - before it (commit 6e351eb), first failing line
   * - ``cut_commit``
     - pass; 28 cases, 16 cut loads, 12 abandoned markers, 567 blocks judged
       with a mix, no mark
     - ``[16447000] %Error: interpolator.sv:115: Assertion failed in
       trig_tb.dut.u_front.g_interpolator[0].u_interpolator``, at the crossing
       of b's lower threshold in the aimed case (reset 0.75 core cycles after
       the marker), whose old marker had answered the load of the reset
       values
   * - ``cut_commit_traffic`` (5.333 ns, 19.98 ns), in the same run
     - pass; 28 cases, 16 cut loads, 12 abandoned markers, 568 blocks judged
       with a mix, 173 marks among them
     - the run stops at ``cut_commit``'s line above. Run alone at the same
       clocks: ``[12303000] %Error: interpolator.sv:115: Assertion failed in
       trig_tb.dut.u_front.g_interpolator[0].u_interpolator``; at 20 ns,
       ``[6986000]``, at edge c + 6 of the first case (reset 1.5 core cycles
       after the marker)
   * - ``cut_commit_traffic`` (3 ns, 1.3 ns)
     - pass; 44 cases, 30 cut loads, 533 blocks judged with a mix, 140 marks;
       32 abandoned markers, 15 of them with the next load's request seen
     - ``[15657000] %Error: interpolator.sv:115: Assertion failed in
       trig_tb.dut.u_front.g_interpolator[0].u_interpolator``, at edge c + 6
       of the case with d = 5 (reset 0.5 core cycles after the marker)

The runs were ``signoff run signoff/trig_ihp.toml --only lock,design,bench`` and
the same for ``trig_asap7``, once with the flush handshake and once with the RTL
of commit 6e351eb, the bench being the same. On that RTL, ``reg_reset`` fails
too (``BENCH FAIL t=5760000 core_edge=1080 reg_edge=288: reg_ack 1, expected 0
(port state PORT_IDLE)`` on the IHP clocks), since without the flush the port
takes a request held through a register reset earlier than the interface now
states. The other nine runs pass on it.

Results
=======

With the flush handshake in the RTL and the bench described here:

.. list-table::
   :header-rows: 1

   * - check
     - ASAP7 list
     - IHP list
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - RTL simulation of all runs
     - 3.8 s
     - 3.3 s
   * - coverage
     - passed (3 of 3 items)
     - passed in run repair-ihp
   * - mutants
     - 28 of 30 drawn over all modules, 20 of 20 in control logic
     - the same in run repair-ihp

The commands were ``signoff run signoff/trig_asap7.toml --only
design,bench``, ``--only coverage`` and ``--only mutants``, and ``signoff run
signoff/trig_ihp.toml --only design,bench``. The gate-level runs of this bench
are part of each level's sign-off run, and passed in runs repair-asap7 and
repair-ihp (``gatesim``, 24 of 24 items on each level), as did coverage and
mutants there (28 of 30 and 20 of 20 on each level). The mutants drawn in the new logic, the
flush request, the abandoned flag and the condition that makes the core ready,
were all caught, and the two survivors are those listed under Weaknesses. The
workload's window for power starts later, at 1,670 ns on the IHP clocks
(1,574 ns before) and at 704 ns on the ASAP7 clocks (654 ns before), since the
first load waits for the flush and the first status read waits for that load.

Before the flush handshake, on the frozen RTL (unchanged since commit f1f56a7)
with the bench as it then was:

.. list-table::
   :header-rows: 1

   * - check
     - ASAP7 clocks
     - IHP clocks
   * - runs passed
     - 12 of 12
     - 12 of 12
   * - RTL simulation of all runs
     - 6.2 s (2.22 s before the runs above were extended)
     - 3.94 s before the stamp sweep (1.51 s before that)
   * - longest run
     - ``long``, 4.0 s
     - ``long``, 132,403 core cycles, 2.7 s before the stamp sweep
   * - coverage
     - 100% of lines, 100% of branches
     - 100% of lines, 100% of branches (release-1.0)
   * - mutants
     - 28 of 30 drawn over all modules, 20 of 20 in control logic
     - 28 of 30 and 20 of 20, with the stamp sweep (27 of 30 in
       release-1.0, without it)

The two levels draw different mutants, since their RTL differs in the
clock-gate wrapper. The stamp sweep came after release 1.0, so ``long`` in that
release ends without it. The commands were ``signoff run
signoff/trig_asap7.toml --only lock,design,bench,coverage``, ``signoff run
signoff/trig_ihp.toml --only lock,design,bench`` and ``--only mutants`` on each
level.
The branch of the age counter's saturation in ``pair_select``, the only one
not reached before, is now reached by ``long``.

Weaknesses
==========

These are known and listed here rather than hidden:

* Two mutants survive on each level (the same two), and the next two items show
  that both are equivalent.
* The reset value of ``s8_count`` in ``trig_front`` changes no output in any
  cycle. The count is read in two places. The event file's write ports take
  ``s8_valid & (s8_count > port)``, and stage 9 copies the count into
  ``s9_count``, which the pairing and the event file's pointer check read only
  as ``s9_valid & (s9_count > slot)``. ``s8_valid`` is reset in the same
  process, so it is 0 in every cycle in which ``s8_count`` holds its reset
  value, and ``s9_valid`` is 0 in the one cycle in which ``s9_count`` holds it.
* The inverted condition on ``status_select`` in ``register_port`` loads the
  select at every ``clk_reg`` edge but the accepting one. The word returned
  with ``reg_ack`` is then chosen by the address at the edge before the
  acknowledge instead of the accepting edge. A requester holds ``reg_addr``
  from its request to ``reg_ack`` (interface specification, section
  Transfers), so both edges see the same address and the mutant is equivalent
  for every requester that follows the protocol. The interface does not state
  what a requester that changes the address in mid-transfer reads, so no run
  does that.
* The bench does not predict the mix of old values and reset values that a
  load cut by a register reset leaves. It checks only the bounds listed under
  Register reset during a load, so any marks within those blocks pass.
* The old marker answering the load of the reset values cannot happen at the
  IHP clocks exactly, so ``cut_commit`` shows it with ``clk_reg`` 0.1% fast.
* No run places a core reset during a flush.
* Some terms of the flush logic guard against what a zero-delay simulation
  never shows: wire skew and metastability between two synchronizers that
  change at the same edge. Mutations that remove ``~flush_seen`` from the
  conditions that put a marker on a block, take a snapshot or end a load, or
  ``~flush_wait`` from the acceptance of a ``COMMIT`` or a status read, were
  tried by hand and survive every run. In simulation the load and snapshot
  requests fall at the very edge at which the flush request rises, and the
  port cannot start a load or read before the automatic load after the reset.
* ``long`` now takes about three fifths of the bench's simulation time, which
  the gate-level runs repeat.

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

Six scripts judge what sign-off does not measure in the layout and the views, and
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
       (ASAP7) or 0.107 ns (IHP) of the mean arrival; every driver with a load
       must have its net's parasitics (since commit a5893df)
     - pass-1 ``final.odb`` with the clock pin of ``u_front/u_input/data[10]``
       moved behind two ``sg13g2_buf_2``: ``smp_in_data[10]: register
       u_front/u_input/data[10]$_DFF_P_ is clocked +0.230 ns from the mean``;
       record-ihp-1.1b ``eco.odb`` read with its names as they are
       (``PORT_KEEP_NAMES=1``): ``PORT TIMING FAIL: 1125 nets not
       annotated``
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
   * - ``port_table.tcl`` (``make port-table``)
     - worst setup (slow corner) and hold (fast corner) slack at every port in
       ``func`` and, for the scan ports, ``shift``, with sign-off's
       parasitics, one corner a session. Every port must be timed or listed
       with its reason, no slack may be negative, and none may be worse than
       sign-off's worst
     - pass-3 ``trig_ihp`` ``eco.odb`` with its slow SPEF cut to half its
       length: ``PORT TABLE FAIL: slow_1p08V_125C.spef not read: STA-1670``
     - pass-3 ``eco.odb`` of both levels: the tables of the integration notes,
       section Port timing
   * - ``check_views.py`` (``make views-check``), abstract
     - the LEF's signal pins on their planned edge, layer and order, supply
       pins on the top supply layer only, nothing above it, the die of the DEF
       and GDS
     - the pass-3 ``trig_ihp`` LEF with the shapes of ``smp_in_data[3]`` and
       ``[4]`` swapped: ``west edge: pins out of the planned order, first at
       smp_in_data[4]``, ``VIEWS ABSTRACT FAIL: trig_ihp, 1 misses``
     - pass-3 views of both levels: ``VIEWS ABSTRACT PASS``, 428 signal pins
   * - ``check_views.tcl`` and ``check_views.py`` (``make views-check``),
       timing
     - a wrapper around the Liberty models against a flat run without
       derates, port by port, within 5% of the clock's insertion and 1 ps
       (hold at an output: the spread of the model's clock tree paths)
     - the pass-3 ``trig_asap7`` slow model with the setup arc of
       ``smp_in_data[21]`` 60 ps larger: ``smp_in_data[21]: setup slack 245.5
       through the model, 296.6 flat, tolerance 12.9``, ``VIEWS TIMING FAIL:
       trig_asap7, 1 ports off the flat slack beyond tolerance``
     - pass-3 views: ``VIEWS TIMING PASS``, within 13.1 ps (ASAP7) and
       0.018 ns (IHP)
   * - ``check_floorplan.py`` (``make check-floorplan``)
     - die and core aspect 1.2 within 1%, utilization 58% within 3 points,
       flow settings, layers, pin sides and order, scan flops, SLVT share
     - the placed trig_asap7 database with its die made square: ``FAIL die
       98.496 x 98.496 um, aspect 1.0000 (target 1.2 within 1%)``
     - the same database as placed: ``FLOORPLAN CHECK PASS``, utilization
       57.1%

The IHP bar on port-register skew is the project's own. It is a third of the
0.3 ns that sign-off allows, so that skew takes little of the port budgets.

On the guided IHP level (run record Release 1.1) the port
check failed as recorded at commit b9c5a78: 160 output registers were clocked
0.134 ns before the mean and six mark registers up to 0.123 ns after it. The
bar stayed as it is and the ECO gained the port balance: with its first part
(commit 768327c) the output registers read -0.021 ns and the six mark
registers still failed (+0.108 to +0.120 ns); with its second part (commit
c780cbd) the check passed, every port register within 0.093 ns, but that
database broke the kit's fanout limit. With at most eight registers a new
buffer (commit 9673aaa, run record-ihp-1.1b, SIGNOFF PASS) the check fails
again, by up to 3 ps: eight mark registers at +0.107 to +0.110 ns.

Those figures, and every earlier figure of this check on IHP, were read with a
fault in the check itself. Its own extraction wrote a SPEF that it read back
with 1,035 clock-tree drivers unannotated and 45 in part: the tree builder
names the buffers and nets behind a clock gate after the gated net
(``clkbuf_5_5_0_u_sample_delay/g_stage[1].gated_clk``), the ECO writes the
escaped slash in such names plain to match sign-off's SPEF, and the SPEF
reader then looks them up as paths below instances that do not exist. Those
nets were timed without wires, so registers behind clock gates read early
against the mean, and the mean itself read low (1.797 ns against 1.853 ns
once annotated). The difference between the ECO balance's measure and the
check's, up to 0.06 ns, came from this. The check now escapes such names again
in its own session and fails where any driver with a load has no parasitics
(commit a5893df). On record-ihp-1.1b ``eco.odb`` it then reads every port
register within 0.054 ns of the mean except the sample input's valid
register, -0.110 ns (sign-off's measure of the same register: -0.112 ns), and
fails on that one; on release 1.0's ``trig_asap7`` ``eco.odb`` it passes, every
port register within 8 ps. Read with its names as they are, that ASAP7
database left 557 nets unannotated (934 names escaped once fixed), so the
check's ASAP7 figures before the fix were read with the same gap.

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
