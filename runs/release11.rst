=========================================================
Release 1.1: trig_ihp placed by the data flow
=========================================================

*Released: release 1.1 is commit a071279, tagged* ``v1.1`` *(section Release
run).*

Release 1.0 placed ``trig_ihp`` without the physical plan's columns: its event
file lay along the south edge under the register strip, part of the mark and
output logic at the west edge, about a millimetre from the east pins that it
drives, and the lanes spread along the north edge. The one guided attempt
before it (run pass-3) kept the columns and read +0.014 ns at global route,
then missed setup by 0.89 ns at sign-off's extraction. This record takes the
two causes that pass-3 named in turn: the flow's estimate first, then the
guides. The RTL (frozen at f1f56a7), the limits and the bench are unchanged.

Estimate against extraction
===========================

``make rc-correlation`` (``flow/common/rc_correlation.tcl``,
``scripts/rc_correlation.py``, ``scripts/wire_layers.py``) times one routed
database in functional mode at the slow corner three times: with the flow's
placement estimate, with a fresh global route and the flow's global-route
estimate, and with sign-off's own SPEF of that database. The netlist, the
clock tree and the SDC (``constraints/trig_ihp.func.sdc``) are the same in all
three, so the comparison isolates the parasitics. It compares the setup slack
at every ``clk_core`` endpoint, each routed net's wire capacitance and wire
delay by routed length and by its longest layer, and sign-off's 50 worst
paths stage by stage, split into cell arcs and net arcs. Two databases were
measured: the guided ``final.odb`` of pass-3 (commit 185e36b, before its ECO,
with the SPEF that its ECO read), which holds the long paths, and the signed-off
release-1.0 ``eco.odb`` (placed without guides).

With the kit's layer values (the platform's ``setRC.tcl``), estimate less
extraction, in ns; positive means the estimate was optimistic:

.. list-table::
   :header-rows: 1

   * - database, estimate
     - endpoints
     - median
     - 5th percentile
     - 95th percentile
     - most optimistic
   * - pass-3 guided, placement
     - 784 (sign-off slack under 1 ns)
     - +0.440
     - +0.086
     - +0.756
     - +1.766
   * - pass-3 guided, global route
     - 784
     - +0.255
     - -0.271
     - +0.540
     - +0.954
   * - release-1.0, placement
     - 295
     - +0.215
     - -0.000
     - +0.390
     - +0.576
   * - release-1.0, global route
     - 295
     - -0.061
     - -0.347
     - +0.219
     - +0.721

Along sign-off's 50 worst paths of the guided database the global-route
estimate was short by a median 0.402 ns (largest 0.827 ns) in cell arcs and by
0.042 ns (largest 0.081 ns) in net arcs. The gap is in the drivers, and the
drivers are slow because their loads are larger than estimated. The worst path
shows it, stage by stage (extracted, global-route estimate, in ns):

.. code-block:: text

    u_event_file/entry_valid[10] -> u_core_control/snap_entry[8], sign-off -0.707 ns
      u_event_file/_7403_/Y   1.269  0.824   wire 99.1 fF extracted, 54.1 fF estimated, 451 um routed
      u_core_control/place11831/X  0.482  0.386   85.5 fF, 67.8 fF, 472 um
      (the other 11 stages within 0.05 ns each)
    u_event_file/read_pointer[1] -> u_pair_select/s10_close_pos[6], sign-off -0.473 ns
      u_event_file/_4254_/Y   1.325  0.821   77.5 fF, 40.4 fF, 341 um

By routed length, the global-route estimate's wire capacitance was a median
0.80 of the extracted one on nets of 300 to 1,000 um and 0.74 on longer ones,
and by longest layer 0.64 on Metal5, 0.82 on Metal4 and 0.92 on Metal3. The
kit gives Metal5 0.086 fF/um, against 0.169 to 0.183 fF/um on the layers below
it. A least-squares fit of every routed net's extracted wire capacitance to its
routed length on each layer (26,385 nets of at least 5 um) gives, in fF/um,
Metal2 0.149, Metal3 0.175, Metal4 0.196 and Metal5 0.193, and about 0.16 fF a
via. The same fit on the release-1.0 database, whose upper layers are less
crowded, gives 0.138, 0.173, 0.157 and 0.166.

The kit's resistances are higher than the rules' (Metal2 2.5, Metal3 1.5,
Metal4 and Metal5 0.63 to 0.68 ohm/um, where the rules and sign-off's
extraction take 0.44 ohm/um on all four), and its vias lower (2 ohm a cut,
where sign-off sets 20). With the kit's values the global-route estimate's
wire delay on nets of 300 to 1,000 um came out within 0.007 ns (median) of the
extracted one, and 0.024 ns pessimistic on longer nets: the high wire
resistance hid the missing via resistance. Of the four candidate causes, the data point to
one:

* per-layer capacitance, most of all Metal5's: the cause;
* via resistance: small, and offset by the wire resistance;
* layer assignment of long nets: with the fitted capacitance the estimate's
  share of the extracted capacitance is 0.94 to 0.98 on every layer, so the
  global route's layers were not the problem;
* buffering that routing did not deliver, or the ECO's own estimate: the three
  timings share one netlist, and pass-3's -0.89 ns was read from sign-off's
  SPEF before the ECO changed anything.

``flow/ihp/layer_rc.tcl``, named by ``LAYER_PARASITICS_FILE`` in
``flow/ihp/config.mk``, now sets the fitted capacitance of the guided database
(the denser of the two, so the pessimistic side for the other), the rules'
resistance on each layer and cut, and for placement the kit's resistance with
1.19 times its capacitance, the ratio of extracted to placement-estimated wire
capacitance over the nets of 100 um and more. Every flow step reads it, and so
do the ECO and ``make timing``. The same endpoints, the same databases, after:

.. list-table::
   :header-rows: 1

   * - database, estimate
     - endpoints
     - median
     - 5th percentile
     - 95th percentile
     - most optimistic
   * - pass-3 guided, placement
     - 784
     - +0.155
     - -0.217
     - +0.442
     - +1.460
   * - pass-3 guided, global route
     - 784
     - +0.067
     - -0.299
     - +0.200
     - +0.351
   * - release-1.0, placement
     - REL_FIT_PL
   * - release-1.0, global route
     - REL_FIT_GRT

At global route, the long nets' wire delay is now within 3 ps (median) of the
extracted one on every layer, and the cell arcs of the 50 worst paths are short
by a median 0.131 ns (largest 0.313 ns). The flow's setup margin of 0.2 ns
covers the global-route estimate's 95th percentile on the guided database, and
its worst case (0.351 ns) less the margin would leave a path 0.15 ns short
that the ECO, which reads sign-off's SPEF, then sees. The placement estimate
stays rough on a few endpoints (1.46 ns on the snapshot path, whose drivers are
resized after placement), so placement is judged by its picture and its worst
paths, and timing at global route.

ASAP7 keeps the kit's values. The same comparison on its release-1.0
``eco.odb`` (SS SPEF), over the 63 endpoints within 150 ps of failing at
sign-off, in ps:

.. code-block:: text

    placement  median +10.172  5% -17.362  95% +28.139  most optimistic +29.724 ps
    grt        median  -8.796  5% -23.185  95%  -1.151  most optimistic  +8.288 ps

The global-route estimate stays within the level's 10 ps setup margin, so
nothing there called for a change.

Guides by the data flow
=======================

IHP places with guides again, seeds held ``FIRM`` through global placement
(``HOLD_SEEDS``), and with guides of its own read ahead of the common ones
(``flow/ihp/guides.tcl``, through ``REGION_GUIDES``; physical plan, section
Regions): the event file as 24 entry tiles in a 4 by 6 snake from 50 to 68% of
the width, each entry's stored word, pointer bits and clock gate in its tile
(every gate seeded), the pair select and qualifiers east of it, and the status
snapshot south of it. The register strip keeps the register port, the shadow
registers, the handshake and the synchronizers. ``flow/common/regions.tcl``
gained the kit file, the ``tile`` span and the seeding of named cells that are
not registers; the seeds that it writes for ASAP7 were dumped with the old and
the new script on the release-1.0 ASAP7 floorplan and are the same (1,263 seeds,
same places, same placer arguments).

Judged before detailed routing, with the fitted parasitics (7 threads to the
tree, as in sign-off runs):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS, failing endpoints
     - other
   * - placement (``make timing``, ideal clocks)
     - -0.191 ns
     - -0.573 ns, 6
     - floorplan check passed; worst paths from the event file's read pointer
       to the pair select, a fan-out that the tree's repair buffers
   * - after the tree and its repair
     - +0.040 ns (repair's last row)
     - repair's last row counts 11 endpoints
     - 161 hold endpoints repaired
   * - global route and its repair
     - +0.047 ns (repair's last row), from -0.072 ns before it
     - 0 (repair's end-point TNS)
     - no overflow; Metal2 73.6%, Metal3 63.1%, Metal4 46.2%, Metal5 16.7%;
       no hold miss

For comparison, pass-3's guided placement read -0.169 ns at placement with the
kit's (optimistic) parasitics, and its global route had the same layer usage
within a point or two.

.. image:: images/release11_ihp_placed.png

*The guided IHP level placed (commit b9c5a78): lanes west (green), the window
spine and interpolators in the middle (orange), the event file, pair select and
qualifiers east of it (purple), the register strip along the south edge
(brown), mark and output logic at the east edge (red), the sample delay line
through all of them (blue).*

Routed and extracted
--------------------

Detailed routing of the guided level went from 9,675 violations to 0 in six
passes, and to 0 again after the antenna round (298, 15, 15, 0). Sign-off's
extraction of that ``final.odb``, as the ECO read it:

.. code-block:: text

    ECO before repair
      slow  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
      fast  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO: 5 cells new or resized
    ECO: 26 nets rerouted

No endpoint missed setup or hold at either corner, where pass-3's guided level
read -0.89 ns at the same point. The ECO resized five drivers to restore its
own 0.1 ns setup margin. The fitted estimate, compared on this ``final.odb``
the same way as above (478 endpoints within 1 ns of failing):

.. code-block:: text

    placement  median +0.026  5% -0.231  95% +0.192  most optimistic +0.437 ns
    grt        median +0.007  5% -0.347  95% +0.172  most optimistic +0.249 ns

The paths that the move concerns, read on the same ``final.odb`` with
sign-off's extraction (``make path-reads``), against the release-1.0 level:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0 (unguided)
     - guided level (commit b9c5a78), before the ECO
   * - ``event_index`` (register side) to the status snapshot, max delay 5.333 ns
     - +0.244 ns
     - +0.113 ns
   * - status snapshot to the register side, max delay 5.333 ns
     - +3.514 ns
     - +3.075 ns
   * - worst event-file clock-gate enable
     - +0.125 ns (``u_front/s8_count[2]`` to entry 23)
     - +0.240 ns (``u_front/s8_valid`` to entry 2)
   * - its launch clock at the flop, capture clock at the gate
     - 1.76 ns, 0.79 ns
     - 2.03 ns, 1.23 ns

The snapshot's inbound crossing lost 0.13 ns, since ``event_index`` now runs
from the register strip to the event file in the middle of the die, and both
crossings still keep their bound with room. The clock-gate enable gained
0.115 ns. Its capture clock is still about 0.8 ns earlier than its launch
clock: the gate sits at the root side of its own branch, and the tree builder
balances the gated flops below it against the free ones, so the launching
flop hangs 15 buffers deep (4 of them delay buffers) and the gate 10 (5 of
them). Beside its flops the gate's enable
wire is short, but that skew remains the paths' largest term.

Sign-off of the guided level
============================

The guided level was built on from its tree (commit b9c5a78, 7 threads) and
signed off with ``make signoff-trig_ihp SIGNOFF_FLAGS=--record`` (run
record-ihp-1.1; the ``runs/signoff.csv`` rows of ``trig_ihp`` are this run's):

.. code-block:: text

    PASS  slack        30 of 30 items passed, 187 s
    PASS  drc          3 of 3 items passed, 2356 s
    SIGNOFF PASS trig_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING FAIL: 166 misses
    OWN CHECKS FAIL: port-timing
    PORT TABLE PASS: trig_ihp, 428 ports in 81 rows, worst setup 0.799 ns at scan_out[2], worst hold 0.089 ns at scan_in[4]
    VIEWS TIMING PASS: trig_ihp, 118 rows, wrapper within 0.018 ns of flat (at scan_out[2])

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0 (unguided)
     - record-ihp-1.1 (guided)
   * - setup, slow corner
     - +0.125 ns
     - +0.066 ns
   * - hold, fast corner
     - +0.026 ns
     - +0.059 ns
   * - ``clk_core`` insertion, slow and fast
     - 1.612 ns, 0.707 ns
     - 1.880 ns, 0.824 ns
   * - port-register skew (sign-off's bar 0.3 ns)
     - 0.094 ns
     - 0.121 ns
   * - power (typical corner, ``workload`` activity)
     - 100.9 mW
     - 115.2 mW
   * - static IR drop
     - 0.131%
     - 0.128%
   * - wire length
     - 1.66 m
     - 2.24 m
   * - cell area
     - 645,955 um2
     - 665,781 um2

.. image:: images/release11_ihp_eco.png

*The guided IHP level as recorded (record-ihp-1.1, commit b9c5a78), cells by
unit as in the placed picture above.*

The guided level has 35% more wire than the unguided one, and 14% more power,
most of it in the clock (57.0 against 45.0 mW): the tree now spans columns
that the unguided placement had packed together.

The project's port check failed. Port budgets count from the mean clock
arrival, and the project holds the sample and mark registers within 0.107 ns
of it (verification document). The 160 output registers, behind the output
stage's own clock gate, were clocked 0.134 ns before the mean, and six mark
registers (``trg_valid``, ``trg_lane[0:1]``, ``trg_frac[0,2,4]``) 0.112 to
0.123 ns after it; in release 1.0 the widest was 0.094 ns. The east edge that
the plan gives the output register is where the tree's gated branch for it
comes out early and its ungated leaves late.

Port registers balanced in the ECO
----------------------------------

``flow/common/port_balance.tcl`` (commit 768327c), run by the ECO where
``PORT_REGISTER_SKEW`` is set (IHP: 0.05 ns), finds the clock gate at the head
of each early port register's branch, and where every port register below it
is early, puts a buffer of the tree's kind after the gate. On the recorded
level's routed database it took one ``sg13g2_buf_16`` after
``u_output_stage/u_gate/u_cell``:

.. code-block:: text

    PORT BALANCE round 1: mean clk_core arrival 1.973 ns, earliest port register -0.127 ns
    PORT BALANCE   u_output_stage/u_gate/u_cell: 160 port registers from -0.127 to -0.087 ns, a sg13g2_buf_16 after it
    PORT BALANCE round 2: mean clk_core arrival 1.976 ns, earliest port register -0.117 ns
    PORT BALANCE   no clock source with only early port registers below it
    ECO: 8 cells new or resized
    ECO: 32 nets rerouted

The project's port check on that ECO database then read the output registers
at -0.021 ns and the input registers at -0.053 to +0.089 ns, and failed only on
the six mark registers, +0.108 to +0.120 ns:

.. code-block:: text

    trg_lane[0]: register u_output_stage/trg_lane[0]$_SDFF_PP0_ is clocked +0.120 ns from the mean
    PORT TIMING FAIL: 6 misses

A buffer can only delay, and those six sit on ungated leaves that also clock
other registers. The balance's own figures (late arrivals at the slow corner
with sign-off's SPEF, as the ECO reads them) differ from the port check's (its
own extraction, the mean of early and late arrival) by up to 0.06 ns, so the
check, not the balance, is the judge.

The second part (commit c780cbd), where ``PORT_REGISTER_LATE`` is set (IHP:
0.045 ns in the ECO's measure, where the output side's ungated registers read
+0.046 to +0.075 ns and the input registers at most +0.035 ns), clocks each
later port register from one level higher up its branch: a new buffer of the
tree's kind on the net that feeds its leaf buffer's driver. That moved them to
about -0.12 ns, and since the new buffer heads a branch of port registers
only, the first part's rounds then delay it back:

.. code-block:: text

    PORT BALANCE   1 late port registers (+0.056) now clocked from clknet_5_31_0_clk_core_regs, one level up, by port_balance_up_1
    PORT BALANCE   10 late port registers (+0.074 +0.049 +0.074 +0.050 +0.070 +0.075 +0.070 +0.050 +0.050 +0.062) now clocked from clknet_5_29_0_clk_core_regs, one level up, by port_balance_up_2
    PORT BALANCE round 1: mean clk_core arrival 1.973 ns, earliest port register -0.130 ns
    PORT BALANCE   u_output_stage/u_gate/u_cell: 160 port registers from -0.127 to -0.086 ns, a sg13g2_buf_16 after it
    PORT BALANCE   port_balance_up_1: 1 port registers from -0.130 to -0.130 ns, a sg13g2_buf_16 after it
    PORT BALANCE   port_balance_up_2: 10 port registers from -0.119 to -0.119 ns, a sg13g2_buf_16 after it
    ECO: 12 cells new or resized

The ECO's own report of that run had no setup or hold miss at either corner
after its repair, and the project's port check on its database passed:

.. code-block:: text

    PORT TIMING PASS: worst slack 1.396 ns at trg_lane[0], port-register skew up to 0.093 ns (limit 0.107), insertion 1.797 ns

The mark registers now read +0.088 to +0.093 ns, ``smp_out_valid`` +0.059 ns,
the output data -0.021 ns and the inputs -0.053 to +0.089 ns. The margin to the
bar is 14 ps, and the ECO's threshold of 0.045 ns sits 4 ps below the earliest
register that it moved, so both rest on this database; a different placement
needs them read again.

A sign-off run of that ECO database with ``--record`` (commit c780cbd) failed
``electrical`` and was stopped: the buffer that delayed the ten registers moved
up the tree drove 10 pins, over the kit's fanout limit of 8.

.. code-block:: text

    FAIL  electrical   13 of 19 items passed, 256 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst port_balance_1_315661/X 10 (at most 8)
    PASS  slack        30 of 30 items passed, 261 s

Commit 9673aaa splits the registers moved up into groups of at most eight, one
new buffer each, as the tree's clusters are (three new buffers then, for 1, 8
and 2 registers).

Attempts
========

Two guided IHP placements have been routed:

.. list-table::
   :header-rows: 1

   * - attempt
     - guides
     - parasitics
     - result
   * - pass-3, commit 185e36b
     - common guides, seeds held; snapshot in the register strip; event file
       seeded at random over its box
     - the kit's
     - +0.014 ns at global route, -0.89 ns at sign-off's extraction; stopped in
       its ECO
   * - record-ihp-1.1, commit b9c5a78
     - common guides and the kit's own: entry tiles with their clock gates,
       pair select and qualifiers on the read side, snapshot beside the event
       file; seeds held
     - fitted to sign-off's extraction
     - met setup and hold at sign-off's extraction before the ECO;
       ``SIGNOFF PASS``; the project's port check failed on 166 port
       registers, and with the ECO's port balance on 8, by up to 3 ps; with
       the check's fix and the finer balance it passed (record-ihp-1.1c and
       release-1.1, 0.054 ns)

The second attempt meets timing and is release 1.1's placement, so no third
placement was made, and ``HOLD_SEEDS`` stays in the flow, since the guided
level uses it.

Sign-off of the balanced level
==============================

``make signoff-trig_ihp SIGNOFF_FLAGS=--record`` at commit 9673aaa (run
record-ihp-1.1b): the ECO on record-ihp-1.1's routed level with the port
balance, then the whole sign-off. The ``trig_ihp`` rows of
``runs/signoff.csv`` are this run's.

.. code-block:: text

    PORT BALANCE   1 late port registers (+0.056) now clocked from clknet_5_31_0_clk_core_regs, one level up, by port_balance_up_1
    PORT BALANCE   8 late port registers (+0.074 +0.049 +0.074 +0.050 +0.070 +0.075 +0.070 +0.050) now clocked from clknet_5_29_0_clk_core_regs, one level up, by port_balance_up_2
    PORT BALANCE   2 late port registers (+0.050 +0.062) now clocked from clknet_5_29_0_clk_core_regs, one level up, by port_balance_up_3
    ECO: 14 cells new or resized
    ECO: 47 nets rerouted
    PASS  electrical   19 of 19 items passed, 148 s
    PASS  slack        30 of 30 items passed, 159 s
    PASS  drc          3 of 3 items passed, 2483 s
    SIGNOFF PASS trig_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING FAIL: 8 misses
      trg_lane[0]: register u_output_stage/trg_lane[0]$_SDFF_PP0_ is clocked +0.110 ns from the mean
    LAYOUT CHECK PASS
    CURRENT DENSITY PASS: 2 nets within the technology LEF's limits
    PORT TABLE PASS: trig_ihp, 428 ports in 81 rows, worst setup 0.802 ns at scan_out[2], worst hold 0.091 ns at scan_in[4]
    VIEWS ABSTRACT PASS: trig_ihp, 428 signal pins (west 161 on Metal3, east 171 on Metal3, south 96 on Metal2), ...
    VIEWS TIMING PASS: trig_ihp, 118 rows, wrapper within 0.018 ns of flat (at scan_out[2])

Sign-off passed: setup +0.112 ns (the output registers now capture later),
hold +0.059 ns, 115.4 mW, IR drop 0.128%, port-register skew 0.112 ns by
sign-off's measure (its bar 0.3 ns). The project's port check failed by up to
3 ps: the eight mark registers under ``port_balance_up_2`` read +0.107 to
+0.110 ns, against the bar of 0.107 ns; ``trg_valid`` and ``trg_lane[3]``
(under ``port_balance_up_3`` and ``up_1``) read +0.084 ns and
``smp_out_valid`` +0.059 ns. With ten registers under one buffer (c780cbd)
the same group had read +0.088 to +0.093 ns: the delay that the rounds add
after a moved group is one ``sg13g2_buf_16``, a fixed step of about 0.11 ns,
and with eight loads in place of ten the group came out a few picoseconds
later. The balance needs a finer step, such as the delay cell of the kit's
range that lands a group nearest the mean, and its target set from the port
check's own measure; that is the next change, and it needs an ECO and a
sign-off run again. The bar was not changed.

The port check's own extraction
===============================

The 0.06 ns between the balance's measure and the port check's was traced to
the check. Its own extraction writes a SPEF and reads it back, and 1,035
clock-tree drivers behind the clock gates came back unannotated, 45 more in
part. The tree builder names its buffers and nets after the gated net that
they serve (``clkbuf_5_5_0_u_sample_delay\/g_stage\[1\].gated_clk``); the ECO
writes the escaped slash plain, as sign-off's SPEF has it; read back from a
SPEF, such a name is looked up as a path below an instance that does not
exist. The check timed those nets without wires, so registers behind a clock
gate read early against the mean, and the mean read low. Read one register at
a time on the record-ihp-1.1b ``eco.odb`` (mean of early and late arrival,
slow corner, in ns):

.. list-table::
   :header-rows: 1

   * - register
     - check as it was
     - check, names escaped
     - sign-off's SPEF
   * - mean of every ``clk_core`` register
     - 1.797
     - 1.853
     - 1.884
   * - ``u_output_stage/trg_frac[1]``
     - 1.907
     - 1.907
     - 1.943
   * - ``u_output_stage/smp_out_data[5]`` (behind the output gate)
     - 1.776
     - 1.876
     - 1.910
   * - ``u_front/u_input/valid``
     - 1.744
     - 1.744
     - 1.772

The check now escapes the slashes again in its own session, in every name
whose first part is not an instance of the top module (2,070 names on IHP, 934
on ASAP7), and fails where any driver with a load is left without parasitics
(commit a5893df). With the names as they are (``PORT_KEEP_NAMES=1``) it fails
on the same database, and on release 1.0's ``trig_asap7`` database:

.. code-block:: text

    PORT TIMING FAIL: 1125 nets not annotated          (trig_ihp, record-ihp-1.1b eco.odb)
    PORT TIMING FAIL: 557 nets not annotated           (trig_asap7, release-1.0 eco.odb)

Fixed, it read:

.. code-block:: text

    trig_ihp, record-ihp-1.1b eco.odb:
      smp_in_valid: register u_front/u_input/valid$_SDFF_PP0_ is clocked -0.110 ns from the mean
    PORT TIMING FAIL: 1 misses
    trig_asap7, release-1.0 eco.odb:
    PORT TIMING PASS: worst slack 0.226 ns at smp_out_valid, port-register skew up to -0.008 ns (limit 0.030), insertion 0.238 ns

On IHP every other port register then lay within 0.054 ns of the mean; the
eight mark registers that had failed read +0.051 to +0.054 ns. The one miss,
the sample input's valid register, is the register that sign-off's own measure
put furthest from the mean (-0.112 ns, against its bar of 0.3 ns). It hangs
on an ungated leaf, which the balance had left.

A finer balance
===============

Commit 6030f7a changes the balance in two ways:

* each new delay buffer is tried as each cell of ``PORT_BALANCE_BUFFERS``
  (IHP: ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``, ``_1``); the cell that lands
  the branch's port registers nearest the mean is kept where it gains at least
  0.01 ns over the tree's ``sg13g2_buf_16`` (``PORT_BALANCE_GAIN``) and gives
  no register a clock slew above the tree's worst (0.133 ns);
* a port register still early after the branch rounds gets a buffer of its
  own before its clock pin (``insert_buffer -load_pins``), its cell chosen the
  same way.

On the record-ihp-1.1b routed level (``make eco`` at 6030f7a, 7 threads), in
the ECO's own measure (late arrivals, sign-off's SPEF):

.. code-block:: text

    PORT BALANCE   u_output_stage/u_gate/u_cell: 160 port registers from -0.127 to -0.086 ns, a sg13g2_buf_16 after it
    PORT BALANCE   port_balance_up_1: 1 port registers from -0.130 to -0.130 ns, a sg13g2_buf_4 after it
    PORT BALANCE   port_balance_up_2: 8 port registers from -0.112 to -0.112 ns, a sg13g2_buf_16 after it
    PORT BALANCE   port_balance_up_3: 2 port registers from -0.118 to -0.118 ns, a sg13g2_buf_16 after it
    PORT BALANCE   1 early port registers on clknet_6_7_0_clk_core_regs (-0.117), a sg13g2_buf_16 before their clock pins
    PORT BALANCE after: mean clk_core arrival 1.976 ns, port registers -0.042 to +0.034 ns
    ECO: 15 cells new or resized
    ECO: 49 nets rerouted

Without the 0.01 ns rule a first try took an ``sg13g2_buf_1`` at the head of
the output gate's 160-register branch for 4 ps; it was stopped in its detailed
routing. A smaller cell delays more, not less: in a probe session, a
``sg13g2_buf_4`` in place of the ``sg13g2_buf_16`` above the eight mark
registers clocked them 0.116 ns later. The smallest step stays that of
``sg13g2_buf_16``, and the choice among the larger delays is what the change
gains. The port check (fixed) on that ECO database:

.. code-block:: text

    PORT TIMING PASS: worst slack 1.431 ns at trg_lane[0], port-register skew up to 0.054 ns (limit 0.107), insertion 1.854 ns

with the sample inputs at +0.007 to +0.033 ns, the output data at -0.016 to
+0.022 ns and the mark registers at +0.028 to +0.054 ns.

Sign-off of the re-balanced level
=================================

``make signoff-trig_ihp NUM_CORES=7 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--record``
at commit 1ee366c (run record-ihp-1.1c; its flow is that of 6030f7a): the ECO
of the section above on record-ihp-1.1's routed level, then the whole
sign-off. The ``trig_ihp`` rows of ``runs/signoff.csv`` are this run's.

.. code-block:: text

    SIGNOFF PASS trig_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.431 ns at trg_lane[0], port-register skew up to 0.054 ns (limit 0.107), insertion 1.854 ns
    LAYOUT CHECK PASS
    CURRENT DENSITY PASS: 2 nets within the technology LEF's limits
    PORT TABLE PASS: trig_ihp, 428 ports in 81 rows, worst setup 0.802 ns at scan_out[2], worst hold 0.070 ns at smp_in_valid
    VIEWS TIMING PASS: trig_ihp, 118 rows, wrapper within 0.018 ns of flat (at scan_out[2])

Setup +0.113 ns, hold +0.059 ns, 115.4 mW, IR drop 0.128%; sign-off's
port-register skew 0.092 ns (``u_control_copy/value[3]``, its bar 0.3 ns),
where record-ihp-1.1b read 0.112 ns at the sample input's valid register. The
worst hold at a port moved from 0.091 ns (``scan_in[4]``) to 0.070 ns at
``smp_in_valid``, whose register is now clocked later by its own buffer.

Release run
===========

Release 1.1 was built by one ``make -j2 signoff NUM_CORES=7 SIGNOFF_CORES=7
SIGNOFF_FLAGS=--release`` in a fresh clone of commit a071279, from an empty
build (run release-1.1, started 08:09). ``--release`` applies the release bars,
under which nothing may be open, and compares the figures with
``runs/signoff.csv`` without writing it.

Since release 1.0, the stage hashes of both levels moved. On ``trig_ihp`` every
stage changed (the guides, the fitted parasitics, the port balance). On
``trig_asap7`` two did: placement, because ``flow/common/regions.tcl`` gained
the kit guides, the tile span and cell seeding, and the ECO, because
``flow/common/eco.tcl`` gained the options for the fitted parasitics and the
port balance, and ``flow/common/port_balance.tcl`` joined its inputs. ASAP7
sets neither option. Its synthesis and floorplan hashes are those of release
1.0, and the run's ``cts.odb`` is the same file, byte for byte, as release
1.0's (compared with ``cmp``), so its routing and ECO start from the same
database. The IHP ``cts.odb`` of the run is likewise the same file as that of
record-ihp-1.1c, whose earlier stages were carried over from b9c5a78 by
renamed stamps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``trig_asap7``
     - ``trig_ihp``
   * - verdict
     - ``SIGNOFF PASS``, release bars, 29 passed, 5 not applicable
     - ``SIGNOFF PASS``, release bars, 29 passed, 5 not applicable
   * - setup, slow corner
     - +47.4 ps
     - +0.113 ns
   * - hold, fast corner
     - +2.8 ps
     - +0.059 ns
   * - ECO
     - nothing to repair, no routing started
     - port balance (8 clock buffers), 7 cells resized by repair, 49 nets
       rerouted
   * - power, static drop
     - 26.9 mW, 1.15%
     - 115.4 mW, 0.128%
   * - port-register skew, sign-off (bar 30 ps, 0.3 ns)
     - 18.3 ps
     - 0.092 ns
   * - port-register skew, own check (bar 30 ps, 0.107 ns)
     - 8 ps
     - 0.054 ns
   * - own checks
     - ``OWN CHECKS PASS``
     - ``OWN CHECKS PASS``
   * - views check
     - abstract and timing pass, wrapper within 13.1 ps of flat
     - abstract and timing pass, wrapper within 0.018 ns of flat
   * - port table
     - worst setup 166.3 ps (``scan_out[0]``), worst hold 3.7 ps
       (``scan_in[6]``)
     - worst setup 0.802 ns (``scan_out[2]``), worst hold 0.070 ns
       (``smp_in_valid``)
   * - figures against ``runs/signoff.csv``
     - ``record`` passed, 21 of 21 figures, all equal (release 1.0's)
     - ``record`` passed, 21 of 21 figures, all equal (record-ihp-1.1c's)

The ``trig_ihp`` half, from the run's log:

.. code-block:: text

    PORT BALANCE after: mean clk_core arrival 1.976 ns, port registers -0.042 to +0.034 ns
    ECO: 15 cells new or resized
    ECO: 49 nets rerouted
    PASS  drc          3 of 3 items passed, 915 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trig_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.431 ns at trg_lane[0], port-register skew up to 0.054 ns (limit 0.107), insertion 1.854 ns
    LAYOUT CHECK PASS
    CURRENT DENSITY PASS: 2 nets within the technology LEF's limits
    OWN CHECKS PASS: trig_ihp
    PORT TABLE PASS: trig_ihp, 428 ports in 81 rows, worst setup 0.802 ns at scan_out[2], worst hold 0.070 ns at smp_in_valid
    VIEWS ABSTRACT PASS: trig_ihp, 428 signal pins (west 161 on Metal3, east 171 on Metal3, south 96 on Metal2), ...
    VIEWS TIMING PASS: trig_ihp, 118 rows, wrapper within 0.018 ns of flat (at scan_out[2])

The ``trig_asap7`` half, with the planted fault caught:

.. code-block:: text

    ECO: 0 cells new or resized
    ECO: no net to reroute, wiring unchanged
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  faults       1 of 1 items passed, 128 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trig_asap7: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 0.226 ns at smp_out_valid, port-register skew up to -0.008 ns (limit 0.030), insertion 0.238 ns
    LAYOUT CHECK PASS
    OWN CHECKS PASS: trig_asap7
    PORT TABLE PASS: trig_asap7, 428 ports in 81 rows, worst setup 166.3 ps at scan_out[0], worst hold 3.7 ps at scan_in[6]
    VIEWS ABSTRACT PASS: trig_asap7, 428 signal pins (west 161 on M4, east 171 on M4, south 96 on M5), ...
    VIEWS TIMING PASS: trig_asap7, 118 rows, wrapper within 13.1 ps of flat (at scan_out[0])

The run ended at 11:06, 2 h 57 min after it started. Its ASAP7 port table is
release 1.0's row for row, and its views check gives release 1.0's ranges.

.. figure:: images/release11_release_asap7_eco.png

   ``trig_asap7`` of run release-1.1, its signed-off ECO database, cells by
   unit.

.. figure:: images/release11_release_ihp_eco.png

   ``trig_ihp`` of run release-1.1, its signed-off ECO database, cells by unit
   (the colours of the physical plan).

CI (``.ci/run``, empty HOME, fresh clone of a071279, 4 cores) passed:
``8 passed, 0 failed``, in 13 minutes; it had passed at commits b9c5a78,
75fbe16, c780cbd and 9673aaa too.

Before this run, a ``make -j2 signoff --release`` of both levels in a fresh
clone of commit 75fbe16 was started and stopped after two minutes, once the
recorded level's port check had failed.
