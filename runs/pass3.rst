=====================================
Third pass: scan hold and floorplan
=====================================

Pass-2 left ``trig_asap7`` three scan links short of hold at the fast corner
after its ECO, and ``trig_ihp`` placed without the region guides, so its event
file lay along the south edge under the register port and part of its mark logic
at the west edge. Pass-3 took both to their causes, judged each change at
placement, the tree or global routing, and then rebuilt both levels with one
``make -j2 signoff`` from a clean checkout. The RTL is that of commit f1f56a7,
frozen and unchanged.

ASAP7 hold on scan links
========================

The worst links of pass-2 joined flops under different clock gates, such as
``u_event_file/s9_count[1]`` (ungated) to
``u_sample_delay/g_stage[7].stage_data[73]`` (behind the stage-7 gate) and
``u_front/u_stage4_samples/data[83]`` (gated) to ``u_front/s2_upper_known[9]``
(ungated). The chains were stitched by location alone, and on this floorplan
the gated delay-line stages are interleaved with ungated lane and event logic,
so most links crossed between clock groups. A scan link has no logic, about
17 ps of hold slack with an ideal clock, and sees the whole skew between the two
groups' branches.

``flow/common/scan_chains.tcl`` now keeps the stripes of pass-2 but takes each
clock group of a stripe in turn, in order of its mean x. The chains then cross
between groups 161 times in all (6, 9, 8, 32, 35, 30 and 11 in chains 0 to 6,
none in chain 7). The tree's hold repair, judged on the same placement:

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - endpoints under it after the tree
     - hold buffers at the tree
     - hold buffers at global route
   * - pass-2, chains by location
     - 3 ps
     - 1,657
     - 2,361
     - 273
   * - pass-3, chains by clock group
     - 3 ps
     - 216
     - 787
     - not run
   * - pass-3, chains by clock group
     - 6 ps
     - 490
     - 1,112
     - 163

The first 160 endpoints that the tree's repair takes are the input register's D
pins (``u_front/u_input/data``, worst -42.3 ps), whose hold the input budget
sets, not the chains:

.. code-block:: text

    [INFO RSZ-0046] Found 216 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -42.312 | -6091.630 | u_front/u_input/data[81]$_DFF_P_/D
          380 |       0 |     786 |            0 |    +1.3% |   0.841 |   0.000 | u_event_file/g_entry[10].stored[20]$_DFF_P_/SI
        final |       0 |     787 |            0 |    +1.3% |   3.001 |   0.000 | u_sample_delay/g_stage[9].stage_data[111]$_DFF_P_/D

With fewer links at risk, the margin can cover the estimate's error. In pass-2,
after repair at global route with 3 ps, sign-off found a scan link 0.025 ps
short, so the estimate had been at least 3 ps optimistic there. The pass-2
databases were not kept, so no fuller correlation could be taken from them. We
set 6 ps, twice that error, and measure the correlation again on this pass's
routed database below. At global route the 6 ps run had no overflow (M2 58.0%,
M3 48.9%, M4 29.0%, M5 19.2%, M6 3.3%, M7 2.4%), and setup repair ended at its
10 ps margin. That run was stopped before detailed routing so that the clean
run had the cores.

The ECO now starts no detailed routing when it changes nothing, since on this
level the router re-checks the whole die in every pass (pass-2), and the reroute
pin named for pass-2's placement is gone.

IHP floorplan
=============

Each variant below was placed from the same floorplan and judged with
``make timing`` (functional mode, slow corner, placement parasitics, ideal
clocks) and the picture. ``SEED_SHARE`` is the share of cells seeded.

.. list-table::
   :header-rows: 1

   * - variant
     - placed setup WNS
     - TNS, failing endpoints
     - utilization
     - columns of the plan
   * - no guides (pass-2 setting)
     - +0.231 ns
     - 0
     - 57.5%
     - no: event file along the south edge, mark logic at the west edge
   * - all guides, seeds freed, ``SEED_SHARE`` 5
     - -0.435 ns
     - -4.32 ns, 48
     - 61.5%
     - no: lanes along the north edge, delay line in the south-west
   * - all guides, seeds freed, ``SEED_SHARE`` 15
     - -0.575 ns
     - -12.27 ns, 65
     - 63.6%
     - no, as above
   * - event, qualifier and mark guides only, seeds freed
     - -0.231 ns
     - -3.42 ns, 32
     - 60.3%
     - east half only; lanes along the north edge
   * - lanes and east guides, seeds freed
     - -0.484 ns
     - -1.91 ns, 13
     - 61.2%
     - east half only; lanes along the north edge
   * - all guides but the delay line, seeds freed
     - -1.602 ns
     - -26.54 ns, 67
     - 60.8%
     - no
   * - lanes and east guides, seeds held
     - -0.219 ns
     - -0.56 ns, 8
     - 57.8%
     - mostly
   * - all guides, seeds held (kept)
     - -0.169 ns
     - -0.28 ns, 2
     - 57.9%
     - yes

Freed after the first incremental pass, as on ASAP7, the seeds did not hold on
this kit. The sample delay line is about a quarter of the cell area here, and
the placer pulled it towards the west pins and pushed the lanes along the north
edge, so the differentiator paths (``u_front/u_input/data`` to
``u_front/s1_slope``) grew long. Held ``FIRM`` through the whole global placement
(``HOLD_SEEDS``), the seeds keep the columns, and the other cells gather around
them. The two failing paths then start at the event file's read pointer:

.. code-block:: text

    u_event_file/read_pointer[7]$_SDFF_PP0_/Q  u_pair_select/s10_open_pos[10]$_DFF_P_/D   -0.17
    u_event_file/read_pointer[7]$_SDFF_PP0_/Q  u_pair_select/s10_close_pos[5]$_DFF_P_/D   -0.12

Both are fan-out paths that the tree's repair buffers. Taken on to global
routing, this placement had no overflow (Metal2 72.9%, Metal3 63.0%, Metal4
46.3%, Metal5 19.0%, against 65% and 55% on Metal2 and Metal3 in pass-2). After
the tree's repair setup was +0.17 ns, after repair at global route +0.014 ns
(estimate), with 161 hold buffers in all.

Judged there, the held seeds were committed (aeb581a) and built in the clean
``make -j2 signoff`` of this pass at commit 185e36b. Detailed routing went from 10,186
violations to 0 in eight passes. But sign-off's own extraction of
``final.odb``, read by the ECO, gave -0.89 ns at the slow corner on 43
endpoints:

.. code-block:: text

    ECO before repair
      slow  setup WNS -0.8899 TNS -7.6689 (43)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO after repair, routed nets from the SPEF
      slow  setup WNS -0.1723 TNS -0.2787 (2)  hold WNS 0.0000 TNS 0.0000 (0)

    u_register_port/event_index[4]  -> u_core_control/snap_entry[8]   -0.89
    u_event_file/entry_valid[10]    -> u_core_control/snap_entry[8]   -0.71
    u_event_file/read_pointer[1]    -> u_pair_select/s10_close_pos[6] -0.47
    u_front/s8_valid                -> u_event_file/g_entry[5].u_gate/u_cell/GATE  -0.38

The status snapshot (``u_core_control``) sits in the register strip and muxes
one event-file entry, chosen by the register side's index, into
``snap_entry``. With the event file in its column in the middle of the die,
that mux and its wires span the distance, and the global-route estimate had put
the path 0.9 ns better than the extraction. The ECO's sizing could not close it,
so the run was stopped in its ECO and IHP went back to placing without guides
(29a8402), the setting that signed off in pass-2. The unguided placement is
kept, with the event file by the register strip.

.. image:: images/pass3_ihp_guided_final.png

*The guided IHP level after routing (commit 185e36b), not signed off.*

.. image:: images/pass3_ihp_placed_nog.png

*IHP placed without guides.*

.. image:: images/pass3_ihp_placed_freed.png

*All guides, seeds freed after the first pass.*

.. image:: images/pass3_ihp_placed_east.png

*Event, qualifier and mark guides only.*

.. image:: images/pass3_ihp_placed_lanes_east.png

*Lanes and east guides, seeds freed.*

.. image:: images/pass3_ihp_placed_held.png

*All guides, seeds held through global placement: the setting kept.*

Clean runs
==========

The first ``make -j2 signoff`` (commit aeb581a) stopped in both floorplans
within minutes. Given make's jobserver, the flow's own makefile built its
floorplan outputs in parallel and raced on them:

.. code-block:: text

    make[2]: *** No rule to make target '.../base/2_1_floorplan.sdc', needed by '.../base/2_floorplan.sdc'.  Stop.

The project's makefile now calls the flow with ``-j1`` (185e36b), so each level
runs its steps in order while the two levels run side by side.

Both levels were then rebuilt from empty build folders in fresh clones, on 7
threads each: ``trig_asap7`` by ``make -j2 signoff`` at commit 185e36b (its IHP half
was the guided run above, stopped in its ECO), and ``trig_ihp`` by
``make signoff-trig_ihp`` at commit 29a8402. The two commits differ only in
``flow/ihp/config.mk`` and in documents, and every stage hash of both levels
(synthesis to ECO) is the same at the commit of this record, so a
``make signoff`` there rebuilds the same databases. Both runs passed with
``--record``, and ``runs/signoff.csv`` holds their rows.

.. code-block:: text

    PASS  slack        30 of 30 items passed, 130 s
    PASS  drc          3 of 3 items passed, 777 s
    SIGNOFF PASS trig_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 0.214 ns at smp_out_valid, port-register skew up to 0.017 ns (limit 0.030), insertion 0.229 ns
    ok    SLVT 24.5% of 30012 cells (at most 32%)
    LAYOUT CHECK PASS
    OWN CHECKS PASS: trig_asap7

    PASS  drc          3 of 3 items passed, 2221 s
    SIGNOFF PASS trig_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.452 ns at smp_out_data[16], port-register skew up to 0.102 ns (limit 0.107), insertion 1.541 ns
    LAYOUT CHECK PASS
    CURRENT DENSITY PASS: 2 nets within the technology LEF's limits
    OWN CHECKS PASS: trig_ihp

trig_asap7
----------

Detailed routing went from 9,181 violations after its first pass to 1,243,
988, 28 and 0, in 121 minutes on 7 threads (pass-2: 99 minutes on 8). With
sign-off's extraction of ``final.odb`` the ECO found nothing to repair at
either corner, so it changed no cell and started no routing:

.. code-block:: text

    ECO before repair
      slow  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
      fast  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO: 0 cells new or resized
    ECO: 0 nets rerouted
    ECO: no net to reroute, wiring unchanged

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - pass-2
     - pass-3
   * - hold buffers at the tree, at global route, in the ECO
     - 2,361, 273, 1
     - 1,112, 163, 0
   * - worst scan-link hold, FF
     - -0.025 ps (``final.odb``), -0.346 ps (``eco.odb``)
     - +3.7 ps, ``u_event_file/g_entry[23].stored[9]`` SI
   * - worst functional hold, FF
     - not recorded separately
     - +2.8 ps, ``u_sample_delay/g_stage[7].stage_data[126]`` D
   * - hold, SS / TT
     - +13.0 / +4.4 ps
     - +14.7 / +7.3 ps
   * - setup, SS / TT / FF
     - +74.4 / +204.0 / +243.7 ps
     - +47.4 / +226.4 / +260.4 ps
   * - placed cells, utilization, SLVT
     - 31,357, 64%, 23.5%
     - 30,044, 62.5%, 24.5%
   * - wire length
     - 158.2 mm
     - 170.1 mm
   * - port registers from the mean ``clk_core`` arrival
     - 9.5 ps
     - 18.3 ps (bar 40 ps in sign-off, 30 ps in the plan)
   * - power on the workload, IR drop
     - 26.9 mW, 1.09%
     - 26.9 mW, 1.15%
   * - DRC, LVS
     - pass (16,190 markers of stock classes), pass
     - pass (16,270 markers of stock classes), pass

The worst setup path at SS is now an event-file clock-gate enable
(``u_front/s8_count[1]`` to ``u_event_file/g_entry[20].u_gate``, +47.4 ps),
the class that IHP's margins were raised for in pass-2. Wire length grew by 7%.
The chains now walk each clock group on its own, so their links are longer, but
the wire of the scan nets was not measured separately.

To check the hold margin, the hold slack of every endpoint under 30 ps at FF was
taken twice: from a fresh global route of ``5_1_grt.odb`` with its estimated
parasitics, and from ``final.odb`` with sign-off's SPEF (both in OpenROAD with
the flow's SDC, without the 5% derates). Over the 7,404 endpoints in both
lists, sign-off minus estimate had a median of -0.57 ps, a 5th percentile of
-3.1 ps and a worst of -7.3 ps, on scan and functional endpoints alike. So the
estimate is optimistic by more than 6 ps on a few endpoints, which had enough
slack at global route, and the worst endpoint at sign-off kept 2.8 ps. The fresh
global route is not the flow's own (whose worst hold after repair was +6.0 ps),
so these figures bound the error rather than measure the flow's exactly.

.. image:: images/pass3_asap7_eco.png

*Cells of the signed-off* ``eco.odb`` *of* ``trig_asap7`` *by unit.*

trig_ihp
--------

The unguided placement came out as in pass-2. The tree's repair added 135 hold
buffers and global routing 24, with no overflow (Metal2 66.6%, Metal3 55.9%).
Detailed routing went from 8,262 violations to 0 in seven passes, in 25 minutes.
Sign-off's extraction of ``final.odb`` left one endpoint 0.070 ns short at the
slow corner, and the ECO resized three cells and rerouted nine nets.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - pass-2
     - pass-3
   * - setup, slow / typical / fast
     - +0.125 / +1.553 / +1.929 ns
     - +0.125 / +1.379 / +1.816 ns
   * - hold, fast
     - +0.024 ns
     - +0.026 ns, at the input register ``u_front/u_input/data[7]``
   * - placed cells, utilization
     - 37,973, 64.4%
     - 38,002, 64.5%
   * - wire length
     - 1.582 m
     - 1.658 m
   * - port-register skew, sign-off and own check
     - 0.106 ns, 0.086 ns
     - 0.094 ns, 0.102 ns (limit 0.107)
   * - worst port setup slack (own check)
     - 1.647 ns
     - 1.452 ns at ``smp_out_data[16]``
   * - power on the workload, IR drop
     - 100.5 mW, 0.134%
     - 100.9 mW, 0.131%
   * - worst current density (own check)
     - Metal1 at 30.5% of the limit
     - Metal1 at 33.2% of the limit

The worst setup path at the slow corner is an event-file clock-gate enable
(``u_front/s8_count[2]`` to ``u_event_file/g_entry[23].u_gate``, +0.125 ns), as
on ASAP7.

.. image:: images/pass3_ihp_eco.png

*Cells of the signed-off* ``eco.odb`` *of* ``trig_ihp`` *by unit, placed
without guides.*

One run at one commit
---------------------

A single ``make -j2 signoff`` of both levels at one commit from an empty build
was started at commit aa2bd9b after these runs. It gave ``SIGNOFF PASS`` on
both levels with the own checks passing, and ``--record`` left
``runs/signoff.csv`` unchanged, so every recorded figure repeated. The ASAP7
router counts (9,181, 1,243, 988, 28, 0) and the empty ECO repeated too.

.. code-block:: text

    SIGNOFF PASS trig_ihp: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    OWN CHECKS PASS: trig_ihp
    SIGNOFF PASS trig_asap7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OWN CHECKS PASS: trig_asap7 CI (``.ci/run``) passed in fresh clones of commits 566561a and b7ddbab,
with the new limits: 8 passed, 0 failed.
