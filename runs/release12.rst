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

The tree now balances the port registers itself: the output register's gated
branch, 0.12 ns early on rebuild-1.1, lies within 0.036 ns of the mean. The
ECO's port balance stays as a fallback, acting beyond 0.05 ns either way (half
the port check's bar of 0.107 ns) with the tree's own ``sg13g2_buf_8``.
