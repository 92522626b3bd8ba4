=========================================================
Release 1.2: trig_ihp power recovered, scan_en timed
=========================================================

Release 1.1 placed ``trig_ihp`` by the physical plan's columns and paid for it
in power: 115.4 mW on the workload against 100.9 mW in release 1.0. This
record splits the power and the wire of both databases, takes the fixes that
the split supports into one run, and times the scan enable, which no sign-off
mode had timed. The RTL (frozen at f1f56a7), the limits, the testbench and the
workload (the ``[power]`` table of ``signoff/trig_ihp.toml``) are unchanged,
and so are the flow's margins.

Both databases were rebuilt first, each from its own commit on 7 threads:
run rebuild-1.0 (commit b22f7dd, tag ``v1.0``) and run rebuild-1.1 (commit
b239898). ``signoff run --only power`` on them gave 100.94 mW and 115.44 mW,
the recorded figures, so the split below is of the released databases.
(rebuild-1.1's flow restarted itself after its routing, when its checkout's
``config.mk`` was edited; it was stopped, and its finishing and ECO stages
were run from its routed database in a clone of b239898 with the stage hashes
unchanged. Its ECO printed release 1.1's lines, 15 cells and 49 nets.)

Where the power goes
====================

``scripts/power_breakdown.py`` sorts sign-off's instance power
(``power/instances.tsv``, typical corner, ``workload`` activity) into the
clock tree, the registers and the logic of each unit. The clock tree is every
cell that the walk from ``clk_core`` and ``clk_reg`` reaches before a
register, and a tree cell whose output drives nothing is a dummy load. Net
switching counts with the net's driver, so clock wire and the registers' clock
pins are in the tree buffers' switching power, and a register's own figure is
its internal power (clock pin included) and its outputs' switching.

.. list-table:: Workload power in mW (internal, switching)
   :header-rows: 1

   * - group
     - rebuild-1.0
     - rebuild-1.1
   * - clock buffers
     - 43.33 (30.40, 12.93), 1,385 cells
     - 55.40 (37.74, 17.66), 1,611 cells
   * - dummy loads
     - 1.40, 341 cells
     - 1.60, 408 cells
   * - clock gates
     - 0.26
     - 0.26
   * - registers (5,069)
     - 47.51 (43.56, 3.95)
     - 49.01 (43.55, 5.46)
   * - logic, input register and lanes
     - 3.23
     - 3.54
   * - logic, window spine and interpolators
     - 1.71
     - 2.22
   * - logic, event file
     - 0.58
     - 0.76
   * - logic, other units and repair buffers
     - 2.91
     - 2.65
   * - total
     - 100.94
     - 115.44

Of the 14.5 mW that release 1.1 added, 12.3 mW is the clock tree and 1.5 mW
the registers' output switching. The logic draws under 10 mW on both.

``scripts/clock_branches.py`` follows ``clk_core`` from its port and gives
each clock gate's branch its registers, their bounding box (shares of the
core), its tree cells and routed wire, and their power:

.. list-table:: ``clk_core`` by branch, routed, workload power
   :header-rows: 1

   * - branches
     - registers
     - box, width x height (mean)
     - tree cells
     - clock wire
     - power
   * - free tree, rebuild-1.0
     - 1,643
     - 0.98 x 0.98
     - 640
     - 43.9 mm
     - 19.51 mW
   * - free tree, rebuild-1.1
     - 1,643
     - 0.98 x 1.00
     - 791
     - 50.8 mm
     - 22.79 mW
   * - 10 delay-line stages, rebuild-1.0
     - 1,600
     - 0.14 x 0.58
     - 434
     - 35.3 mm
     - 16.46 mW
   * - 10 delay-line stages, rebuild-1.1
     - 1,600
     - 0.30 x 0.99
     - 579
     - 81.1 mm
     - 23.25 mW
   * - 4 front sample stages, rebuild-1.0
     - 680
     - 0.18 x 0.42
     - 248
     - 14.6 mm
     - 6.37 mW
   * - 4 front sample stages, rebuild-1.1
     - 680
     - 0.17 x 0.92
     - 272
     - 25.1 mm
     - 7.98 mW
   * - output stage, rebuild-1.0 and 1.1
     - 160
     - 0.03 x 0.79, 0.04 x 1.00
     - 47, 62
     - 4.0, 8.0 mm
     - 1.78, 2.44 mW
   * - 24 event file entries, rebuild-1.0 and 1.1
     - 624
     - 0.63 x 0.22, 0.26 x 0.34
     - 250, 196
     - 50.9, 39.3 mm
     - 0.39, 0.31 mW

Every tree buffer on both is ``sg13g2_buf_16`` (44 ``sg13g2_buf_8`` and one
``sg13g2_buf_4`` of the ECO aside), the tree builder's own choice with no
buffer list, and the dummy loads are inverters of every size. The delay-line
stages' branches grew most, by 6.8 mW, 145 buffers and 46 mm of clock wire:
their registers spread over twice the width and the whole height. The event
file's branches draw almost nothing, since an entry's clock runs only when it
is written.

The delay line had left its columns. ``flow/ihp/guides.tcl`` held one register
in four in its column and lane band through global placement, and the other
three drifted east: on rebuild-1.1's tree database, stage 2's registers lay
from 0.39 to 0.77 of the width (5th to 95th percentile, median 0.61) against
its column of 0.375 to 0.438, and of each stage's 160 registers only the 40
held ones stayed in their column.

Where the wire goes
===================

``scripts/net_lengths.py`` and ``scripts/wire_growth.py`` compare the routed
length of every net by the unit of its driver:

.. list-table:: Routed wire, rebuild-1.0 to rebuild-1.1
   :header-rows: 1

   * - nets driven by
     - rebuild-1.0
     - rebuild-1.1
     - growth
   * - event file
     - 345.2 mm
     - 473.1 mm
     - 127.9 mm
   * - sample delay line
     - 203.0 mm
     - 327.4 mm
     - 124.5 mm
   * - window spine and interpolators
     - 363.1 mm
     - 480.6 mm
     - 117.5 mm
   * - input register and lanes
     - 187.4 mm
     - 225.3 mm
     - 37.9 mm
   * - other signal nets
     - 403.1 mm
     - 510.7 mm
     - 107.6 mm
   * - clock nets
     - 156.5 mm
     - 219.6 mm
     - 63.1 mm
   * - total
     - 1.66 m
     - 2.24 m
     - 0.58 m

The clock tree accounts for 63 mm of the 0.58 m, 46 mm of it in the
delay-line stages' branches, so neither the branches nor the tree's balancing
across columns is the wire's main part. The delay-line stages' data nets
account for 125 mm (the drifted registers), and the cross-lane logic for most
of the rest: the event file's write and read ports, the window spine, the
gather and the interpolators each reach across lane bands that now span the
whole height, where release 1.0 had packed the lanes into the north 60%. The
nets that grew most are of that kind (``s4_data[3]``, a stage-4 sample that
feeds the delay line and the four gather muxes, 250 to 1,281 um;
``u_event_file/g_entry[20].stored[10]``, 227 to 1,413 um). The wire costs
power through the registers' and the logic's switching, 2.2 mW together; the
clock tree's buffers cost five times that.

Fixes at the causes
===================

The clock tree
--------------

The tree builder was run alone on rebuild-1.1's placed database
(``3_place.odb``) with the flow's flags and with each change, and its clock
group read by ``report_power`` at the typical corner with placement
parasitics and default activity, so every gated branch runs. Clock-pin slew
and arrival are over every register:

.. list-table:: Tree trials on rebuild-1.1's placement
   :header-rows: 1

   * - tree
     - buffers
     - dummy loads
     - clock group
     - worst clock-pin slew
     - register arrivals
   * - the flow's (``sg13g2_buf_16``, clusters of 8 within 50 um)
     - 1,562
     - 405
     - 36.8 mW
     - 0.109 ns
     - 1.218 to 1.410 ns
   * - no dummy loads
     - 1,562
     - 0
     - 33.6 mW
     -
     -
   * - no dummy loads, clusters within 100 um
     - 1,460
     - 0
     - 30.4 mW
     -
     -
   * - ``sg13g2_buf_8`` only, no dummy loads
     - 1,562
     - 0
     - 20.3 mW
     - 0.133 ns
     - 1.164 to 1.383 ns
   * - ``sg13g2_buf_8`` only, no dummy loads, clusters within 100 um
     - 1,460
     - 0
     - 18.8 mW
     - 0.133 ns
     - 1.166 to 1.383 ns
   * - ``sg13g2_buf_4`` only, no dummy loads
     - 1,562
     - 0
     - 13.5 mW
     - 0.186 ns
     - 1.436 to 1.807 ns

The buffer's size is the lever. ``sg13g2_buf_4`` breaks sign-off's clock-pin
slew of 0.15 ns at the typical corner, and ``sg13g2_buf_8`` keeps the arrivals
of the stock tree. Clusters within 100 um fit the spacing of eight delay-line
registers in their column. The level now builds its tree with
``CTS_BUF_LIST = sg13g2_buf_8``, ``CTS_CLUSTER_DIAMETER = 100`` and
``-dont_use_dummy_load`` (``flow/ihp/config.mk``).

The delay line in its columns
-----------------------------

Three placements held every delay-line register in its column, each to
global placement and the tree on 4 threads:

* t1 held every register of the sample path and of the event file entries,
  each at a random place in its box. Global placement diverged (HPWL rising
  past 3.9 m at an overflow of 0.24) and was stopped.
* t2 held the ten delay-line stages and the output register only, at random
  places. The overflow stuck at 0.118, above the placer's target of 0.10,
  while its density penalty rose, and HPWL reached 5.3 m before it was
  stopped: held cells at random places overlapped, and the placer could not
  move them apart.
* t3 held the same registers spread evenly over each box in name order
  (``seed_all`` in ``flow/ihp/guides.tcl``, placed by
  ``flow/common/regions.tcl``) and converged. HPWL after detailed placement
  was 1.825 m, against 1.802 m on rebuild-1.1 and 1.353 m on rebuild-1.0.

The delay line's own nets shrank by 34 mm of HPWL on t3, and the spine's grew
by 38 mm, so holding it saves little wire. Its clock branches are what
change: under the flow's tree, t3's clock group read 35.5 mW against rebuild-1.1's
36.8 mW, and under the new tree 17.4 mW against 18.8 mW. The delay and output
stages' clock gates are now guided to their columns' mid-height, beside their
registers.

The run at global route
-----------------------

Run a1 built commit 3c2afd6 (the tree and the held delay line together) to
global route on 4 threads, against rebuild-1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-1.1
     - a1
   * - delay-line stage branch (each of 10): box, cells, clock wire (HPWL)
     - 0.30 x 0.99, 49 to 66 ``sg13g2_buf_16``, 6.1 to 8.4 mm
     - 0.05 x 0.90, 47 ``sg13g2_buf_8``, 4.5 to 4.9 mm
   * - free tree cells
     - 829 (550 ``sg13g2_buf_16``, 44 ``sg13g2_buf_8``, 190 inverters, 45 clock gates)
     - 459 (414 ``sg13g2_buf_8``, 45 clock gates)
   * - clock group, typical corner, default activity, placement parasitics
     - 35.9 mW
     - 16.8 mW
   * - sample and mark registers against the mean clock arrival (slow corner, placement parasitics)
     - -0.127 to +0.047 ns
     - -0.036 to +0.009 ns
   * - worst setup and hold slack after the tree's repair
     - +0.04 ns, +0.07 ns
     - +0.08 ns, +0.08 ns
   * - global route overflow, wire
     - 0, 2.925 m
     - 0, 2.912 m
   * - worst slack after repair at global route
     - +0.047 ns
     - +0.132 ns

Two other levers that the split could have named were not taken: the clock's
routing layers and the drive of long data nets. The data nets' switching
grew by 2.2 mW in release 1.1, and the tree and the held delay line brought the level well
under its target.

The tree now balances the port registers itself: the output register's gated
branch, 0.12 ns early on rebuild-1.1, lies within 0.036 ns of the mean. The
ECO's port balance stays as a fallback, acting beyond 0.05 ns either way (half
the port check's bar of 0.107 ns) with the tree's own ``sg13g2_buf_8``.

The scan enable
===============

Mode ``func`` holds ``scan_en`` at 0 and, until this release, mode ``shift``
held it at 1, so no mode timed ``scan_en`` itself: its port, its tree to every
scan flop's scan enable and every clock gate's test enable, and the last shift
before a capture. Both port tables gave it no path. Mode ``shift`` now leaves
it free, with the scan ports' input delay of 30% of the shift period (3 ns on
ASAP7, 12 ns on IHP) and a minimum of 0, on both shift clocks, since the
tester launches it from a register on the shift clock as it does
``scan_in``. The shift mode so times shifting, a capture at the shift clock
and ``scan_en``'s own setup and hold. The two modes of the specification stay.

A first version cut each clock's launch of ``scan_en`` out of the other
clock's flops by full false paths. Sign-off's early check failed it
(``crossings/shift``: 180 and 4,934 endpoints with no bound), since a crossing
must keep a bound, and the shift SDC's ``set_max_delay`` between the clocks
already gives one, so the false paths went again. The port table, which had
stopped on such a path (no bound of the port's own), now takes the crossing's
bound and notes it.

The flow's SDC had timed ``scan_en`` into the ``clk_core`` flops only, with a
false path into the ``clk_reg`` flops because both sign-off modes held it. It
now also takes the register port's budget on ``clk_reg``, each clock's launch
timed into its own flops, so hold repair covers the tree into both domains.
Across, the paths would be held to the flow's one-period bound, which they had
failed by over a nanosecond once the tree was built, and the other clock's
launch times those flops.

On the release-1.1 IHP database (rebuild-1.1) with the new shift SDC,
``scan_en`` read 21.977 ns of setup slack (a ``clk_core`` launch into a
``clk_reg`` flop's scan enable, against the crossing's 40 ns bound) and
0.116 ns of hold (a ``clk_core`` flop's scan enable), and sign-off's timing
checks passed.

trig_asap7
==========

The same split of ``trig_asap7``, rebuilt from commit b239898 on 7 threads
(26.889 mW, release 1.1's figure):

.. list-table:: trig_asap7, workload power in mW
   :header-rows: 1

   * - group
     - cells
     - power (internal, switching)
   * - clock buffers
     - 633
     - 10.90 (7.59, 3.30)
   * - dummy loads
     - 258
     - 0.30
   * - clock gates
     - 45
     - 0.06
   * - registers
     - 5,069
     - 9.61 (8.45, 1.14)
   * - logic, input register and lanes
     - 6,027
     - 2.34
   * - logic, window spine and interpolators
     - 8,187
     - 1.17
   * - logic, sample delay line
     - 2,676
     - 1.01
   * - logic, other units and repair buffers
     - 40,645
     - 1.50
   * - total
     - 63,540
     - 26.89

.. list-table:: trig_asap7, ``clk_core`` by branch
   :header-rows: 1

   * - branches
     - registers
     - box, width x height (mean)
     - tree cells
     - clock wire
     - power
   * - free tree
     - 1,643
     - 0.98 x 1.00
     - 247 (149 ``BUFx24_ASAP7_75t_L``)
     - 3.61 mm
     - 3.62 mW
   * - 10 delay-line stages
     - 1,600
     - 0.31 x 0.89
     - 326 (250 ``BUFx24_ASAP7_75t_L``)
     - 4.76 mm
     - 5.07 mW
   * - 4 front sample stages
     - 680
     - 0.23 x 0.88
     - 130
     - 1.88 mm
     - 2.03 mW
   * - output stage
     - 160
     - 0.03 x 0.90
     - 31
     - 0.28 mm
     - 0.42 mW
   * - 24 event file entries
     - 624
     - 0.23 x 0.42
     - 91
     - 3.33 mm
     - 0.07 mW

The pattern is IHP's: the tree builder chose its largest buffer for the whole
tree, and the delay-line stages' branches spread over a third of the width.
The clock tree is 42% of the level's power. ASAP7 has no power target and its
tree meets a 30 ps port-register bar and a 60 ps clock-pin slew at 1.25 GHz,
so its flow was not changed for power in this release: its clock-tree
settings and guides are its own (``flow/asap7/config.mk``), and the common
placement script's new whole groups are named by IHP's guides only.

Sign-off of the new trig_ihp
============================

Run record-ihp-1.2 built commit 3c2afd6 on 7 threads in a fresh clone and
signed it off with ``make signoff-trig_ihp SIGNOFF_FLAGS=--record`` at commit
527f960, whose flow inputs are the same (every stage hash equal). Its first
sign-off, at commit 20544c1, failed ``crossings`` (the reset pins unlisted in
mode ``shift``, section The scan enable) and was stopped; the second gave:

.. code-block:: text

    PORT BALANCE   2 late port registers (+0.053 +0.052) now clocked from clknet_5_29_0_clk_core_regs, one level up, by port_balance_up_1
    PORT BALANCE   port_balance_up_1: 2 port registers from -0.184 to -0.184 ns, a sg13g2_buf_1 after it
    PORT BALANCE after: mean clk_core arrival 1.908 ns, port registers -0.049 to +0.001 ns
    ECO: 2 cells new or resized
    PASS  power        4 of 4 items passed, 401 s
    PASS  drc          3 of 3 items passed, 2556 s
    SIGNOFF PASS trig_ihp: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.662 ns at smp_out_data[74], port-register skew up to -0.045 ns (limit 0.107), insertion 1.770 ns
    OWN CHECKS PASS: trig_ihp
    PORT TABLE PASS: trig_ihp, 428 ports in 82 rows, worst setup 1.046 ns at scan_out[0], worst hold 0.062 ns at scan_in[5]
    VIEWS TIMING PASS: trig_ihp, 118 rows, wrapper within 0.032 ns of flat (at reg_wdata[21])

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0
     - release 1.1
     - record-ihp-1.2
   * - power, ``workload`` activity
     - 100.9 mW
     - 115.4 mW
     - 86.3 mW
   * - of which clock tree
     - 45.0 mW
     - 57.3 mW
     - 28.6 mW
   * - registers, logic
     - 47.5 mW, 8.4 mW
     - 49.0 mW, 9.2 mW
     - 48.7 mW, 9.0 mW
   * - setup, slow corner
     - +0.125 ns
     - +0.113 ns
     - +0.100 ns
   * - hold, fast corner
     - +0.026 ns
     - +0.059 ns
     - +0.062 ns
   * - ``clk_core`` insertion, slow corner
     - 1.612 ns
     - 1.880 ns (record-ihp-1.1)
     - 1.818 ns
   * - worst clock-pin slew, typical corner
     -
     -
     - 117.2 ps
   * - port-register skew, sign-off, ``func`` (bar 0.3 ns)
     - 0.094 ns
     - 0.092 ns
     - 0.098 ns
   * - port-register skew, the project's check (bar 0.107 ns)
     -
     - 0.054 ns
     - 0.045 ns
   * - static IR drop
     - 0.131%
     - 0.128%
     - 0.095%
   * - wire length
     - 1.66 m
     - 2.24 m
     - 2.24 m
   * - cell area
     - 645,955 um2
     - 666,121 um2
     - 620,935 um2

.. image:: images/release12_record_ihp_eco.png

*record-ihp-1.2, cells by unit as in the physical plan: the delay line (blue)
held in its columns and lane bands.*

The level draws 86.3 mW, 14.6 mW below release 1.0's 100.9 mW and 29.1 mW
below release 1.1, at the same activity, with the plan's columns kept: its
unit placement table equals run a1's above. The clock tree fell from 57.3 to
28.6 mW: 1,432 tree cells, all ``sg13g2_buf_8`` but the ECO's one
``sg13g2_buf_1`` and an antenna diode, in place of 1,611 buffers, nearly all
``sg13g2_buf_16``, and 408 dummy loads. The branches of the ten delay-line stages now span 0.06 of the
width and draw 11.0 mW (23.3 mW in release 1.1), the free tree 10.4 mW
(22.8 mW). The wire stayed at 2.24 m: the delay line's data nets lost 40 mm,
the spine's grew 49 mm and the clock lost 18 mm. The registers, which now draw
more than half of the level, are unchanged: their clock pins' internal power
does not depend on the tree.

Sign-off's port-register skew figure is now 0.174 ns, taken in mode
``shift``: with ``scan_en`` timed there, every ``clk_core`` register is on a
port path (4,889 of them), against that mode's bar of 0.8 ns. In ``func`` it
is 0.098 ns (an event-file register, bar 0.3 ns), and the sample and mark
registers that the project's check holds lie within 0.045 ns. The ECO's fallback moved two mark registers that extraction put
0.05 ns late one level up their branch and delayed them back with one
``sg13g2_buf_1``.

The unit placement against the plan, from the same run:

.. code-block:: text

    unit                       centroid     x, 5% to 95%   y, 5% to 95%   plan
    input register and lanes   0.10, 0.48   0.02 to 0.20   0.04 to 0.96   0.00 to 0.20, lane bands
    sample delay line          0.51, 0.54   0.15 to 0.90   0.11 to 0.97   0.00 to 1.00, lane bands
    window spine, interp.      0.40, 0.54   0.13 to 0.72   0.09 to 0.96   0.20 to 0.50
    event file                 0.76, 0.57   0.58 to 0.97   0.27 to 0.88   0.50 to 0.80
    pair select                0.91, 0.32   0.76 to 0.99   0.15 to 0.62   0.50 to 0.80
    mark merge                 0.90, 0.16   0.85 to 0.95   0.03 to 0.44   0.80 to 1.00
    output stage               0.96, 0.53   0.94 to 0.99   0.13 to 0.95   0.80 to 1.00
    register port              0.47, 0.04   0.30 to 0.68   0.01 to 0.08   0.00 to 0.45, south strip

Against release 1.1 the event file sits 0.03 further east and the register
port 0.13 further east, past the plan's 0.45, since the held delay-line
columns take their share of each column's rows.

``scan_en`` on the new level, against the release-1.1 database with the same
shift SDC: setup 23.165 ns (21.977 ns), hold 0.209 ns (0.116 ns), both
through a ``clk_core`` launch; the flow's hold repair now covers its tree.

trig_asap7's record run
=======================

Run record-asap7-1.2 builds the tree of commit d52509f (the ASAP7 flow SDC
that times ``scan_en`` into the ``clk_reg`` flops, built in a clone at a
merge with the same tree) on 7 threads with ``make signoff-trig_asap7
SIGNOFF_FLAGS=--record``. It had not ended when this record landed: its ECO
was in its second detailed-routing pass. So far it read, against rebuild-1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - rebuild-1.1
     - record-asap7-1.2
   * - region seeds (``flow/common/regions.tcl``)
     - 1,263 of 5,053 registers
     - 1,263 of 5,053 registers, none whole
   * - worst setup and hold after the tree's repair
     - +10.90 ps, +5.98 ps
     - +1.60 ps, +6.02 ps
   * - ECO
     - nothing to repair
     - ``input77`` (the ``scan_en`` input buffer) sized up to
       ``BUFx10_ASAP7_75t_SL`` for two clock-gate test enables within its 5 ps
       margin, 2 nets rerouted

The setup figure after the tree is the flow's estimate. Sign-off's timing
checks alone (``signoff run --only timing -D stage=final``) on the run's
``final.odb``, before its ECO, passed every item and read +45.1 ps of setup
and +2.7 ps of hold, against release 1.1's +47.4 ps and +2.8 ps, so with the
flow SDC change ASAP7's timing stays within 2.3 ps of release 1.1 at
sign-off's extraction. The run's full sign-off is still to come.

``make port-table`` on the same ``final.odb`` with that run's SPEF stopped:
``PORT TABLE FAIL: 557 nets without parasitics from SS.spef, such as
clknet_0_u_control_copy\/gated_clk``. These are the clock nets behind the
clock gates, whose escaped names the port check's own extraction mends
(verification document). The port table has only been run on ECO databases,
where it passed on both levels; on a database before the ECO it cannot read
those nets, and that is not mended yet. ``scan_en`` on rebuild-1.1's ASAP7 database with the new shift
SDC read 6.350 ns of setup slack (against the crossing's 10 ns bound) and
15.2 ps of hold.

CI (``.ci/run``, empty HOME, fresh clone of commit 0e3c156, 4 cores) passed:
``8 passed, 0 failed``. At commit 0758328 it had failed the early checks of both
levels on the shift SDC's full false paths (section The scan enable).
