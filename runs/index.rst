====
Runs
====

One row for each flow run that decided something. Slack is ``clk_core`` at the
slow corner (ASAP7 SS 0.63 V 100 C, IHP slow 1.08 V 125 C), with uncertainty and
5% derates, from the flow's own timing report. Before the clock tree, clocks
are ideal and parasitics come from placement estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - trial-1
     - ``trig_asap7``
     - detailed placement
     - +71.6 ps
     - 0
     - not judged
     - not run
     - not run
     - 26,707 cells
     - :doc:`trial_placement`
   * - trial-1
     - ``trig_ihp``
     - detailed placement
     - -1.624 ns
     - -103.6 ns (166 endpoints)
     - not judged
     - not run
     - not run
     - not recorded
     - :doc:`trial_placement`
   * - trial-2
     - ``trig_asap7``
     - detailed placement
     - +124.2 ps
     - 0
     - not judged
     - not run
     - not run
     - 94.2 x 77.8 um core, 57.3%
     - :doc:`trial_placement`
   * - trial-2
     - ``trig_ihp``
     - detailed placement
     - +0.268 ns
     - 0
     - not judged
     - not run
     - not run
     - 1,100.2 x 911.0 um core, 58.2%
     - :doc:`trial_placement`
   * - pass-1
     - ``trig_ihp``
     - GDS, whole sign-off
     - -0.258 ns
     - -1.223 ns (15 endpoints)
     - -0.014 ns (fast)
     - 0
     - 0
     - 38,109 cells, 64.6%
     - :doc:`pass1`
   * - pass-1
     - ``trig_asap7``
     - detailed routing (not finished)
     - +10.7 ps at global route
     - 0
     - +10.0 ps at global route
     - 0
     - 1,583 router violations in pass 3
     - 33,701 cells, 65.8%
     - :doc:`pass1`
   * - pass-1 ECO
     - ``trig_ihp``
     - ECO on the routed database, whole sign-off
     - -0.018 ns
     - -0.018 ns (1 endpoint)
     - met
     - 0
     - 0 router violations
     - 38,109 cells and 36 delay cells
     - :doc:`pass1`
   * - pass-2
     - ``trig_ihp``
     - ECO on the routed database, whole sign-off
     - +0.125 ns (sign-off)
     - 0
     - +0.024 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 37,973 cells, 64.4%
     - :doc:`pass2`
   * - pass-2
     - ``trig_asap7``
     - GDS, whole sign-off of the routed database
     - +73.7 ps (sign-off)
     - 0
     - -0.025 ps (fast, sign-off, 1 endpoint)
     - 0
     - 0 (sign-off drc)
     - 31,389 cells, 64%
     - :doc:`pass2`
   * - pass-2 ECO
     - ``trig_asap7``
     - ECO on the routed database (third run), whole sign-off
     - +74.4 ps (sign-off)
     - 0
     - -0.346 ps (fast, sign-off, 3 endpoints)
     - 0
     - 0 (sign-off drc)
     - 31,390 cells, 64%
     - :doc:`pass2`
   * - pass-3 trial
     - ``trig_asap7``
     - global route (chains by clock group, 6 ps hold margin), stopped there
     - +10.1 ps (flow estimate)
     - 0
     - +6.0 ps (fast, flow estimate)
     - 0
     - not run
     - 1,275 hold buffers
     - :doc:`pass3`
   * - pass-3 trial
     - ``trig_ihp``
     - detailed placement, eight guide variants
     - -0.169 to -1.602 ns guided, +0.231 ns unguided
     - see record
     - not judged
     - not run
     - not run
     - 57.5 to 63.6%
     - :doc:`pass3`
   * - pass-3 guided
     - ``trig_ihp``
     - GDS, stopped in the ECO
     - -0.890 ns (sign-off extraction, before the ECO)
     - -7.67 ns (43 endpoints)
     - met (sign-off extraction)
     - 0
     - 0 (router)
     - not recorded
     - :doc:`pass3`
   * - pass-3 clean
     - ``trig_asap7``
     - clean ``make -j2 signoff`` at 185e36b, SIGNOFF PASS
     - +47.4 ps (sign-off)
     - 0
     - +2.8 ps (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 30,044 cells, 62.5%
     - :doc:`pass3`
   * - pass-3 clean
     - ``trig_ihp``
     - clean ``make signoff-trig_ihp`` at 29a8402, SIGNOFF PASS
     - +0.125 ns (sign-off)
     - 0
     - +0.026 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,002 cells, 64.5%
     - :doc:`pass3`
   * - release-1.0
     - ``trig_asap7``
     - clean ``make -j2 signoff`` with ``--release`` at b22f7dd, SIGNOFF PASS
     - +47.4 ps (sign-off)
     - 0
     - +2.8 ps (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 30,044 cells, 62.5%
     - :doc:`release`
   * - release-1.0
     - ``trig_ihp``
     - same run, SIGNOFF PASS
     - +0.125 ns (sign-off)
     - 0
     - +0.026 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,002 cells, 64.5%
     - :doc:`release`
   * - guided-1.1 trial
     - ``trig_ihp``
     - global route (guides by the data flow, fitted parasitics)
     - -0.191 ns placed; +0.047 ns over the 0.2 ns margin at global route
     - -0.573 ns placed (6 endpoints); 0 at global route
     - no miss at global route
     - 0
     - not run
     - utilization 58.3% placed
     - :doc:`release11`
   * - record-ihp-1.1
     - ``trig_ihp``
     - GDS, whole sign-off with ``--record`` at b9c5a78, SIGNOFF PASS; own port check failed
     - +0.066 ns (sign-off)
     - 0
     - +0.059 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,989 cells, 66.4%
     - :doc:`release11`
   * - port-balance trials
     - ``trig_ihp``
     - ECO with the port balance on record-ihp-1.1's routed database (768327c, c780cbd)
     - met before and after the ECO (its own report); c780cbd's sign-off failed fanout
     - 0
     - met
     - 0
     - not run
     - 1 and then 5 clock buffers added
     - :doc:`release11`
   * - record-ihp-1.1b
     - ``trig_ihp``
     - ECO with the port balance at 9673aaa, whole sign-off with ``--record``, SIGNOFF PASS; own port check failed by 3 ps
     - +0.112 ns (sign-off)
     - 0
     - +0.059 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 39,126 cells, 66.5%
     - :doc:`release11`
   * - record-ihp-1.1c
     - ``trig_ihp``
     - ECO with the finer port balance at 6030f7a, whole sign-off with ``--record`` (commit 1ee366c), SIGNOFF PASS; own checks passed
     - +0.113 ns (sign-off)
     - 0
     - +0.059 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 39,127 cells, 66.5%
     - :doc:`release11`
   * - release-1.1
     - ``trig_asap7``
     - clean ``make -j2 signoff`` with ``--release`` at a071279, SIGNOFF PASS
     - +47.4 ps (sign-off)
     - 0
     - +2.8 ps (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 30,044 cells, 62.5%
     - :doc:`release11`
   * - release-1.1
     - ``trig_ihp``
     - same run, SIGNOFF PASS
     - +0.113 ns (sign-off)
     - 0
     - +0.059 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 39,127 cells, 66.5%
     - :doc:`release11`
   * - rebuild-1.0
     - ``trig_ihp``
     - ECO at b22f7dd (tag ``v1.0``), sign-off's power check alone: 100.94 mW
     - release 1.0's
     - 0
     - release 1.0's
     - 0
     - not run
     - release 1.0's
     - :doc:`release12`
   * - rebuild-1.1
     - ``trig_ihp``, ``trig_asap7``
     - ECO at b239898, sign-off's power and timing checks with the new shift SDC: 115.44 and 26.889 mW
     - +0.113 ns, +47.4 ps (sign-off)
     - 0
     - +0.059 ns, +2.8 ps (sign-off)
     - 0
     - not run
     - release 1.1's
     - :doc:`release12`
   * - t1, t2
     - ``trig_ihp``
     - global placement with whole groups held at random places, diverged and stopped
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not judged
     - :doc:`release12`
   * - t3
     - ``trig_ihp``
     - clock tree, the delay line held on a grid
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - HPWL 1.825 m
     - :doc:`release12`
   * - a1
     - ``trig_ihp``
     - global route at 3c2afd6, 4 threads
     - +0.132 ns (repair's)
     - 0
     - +0.08 ns (after the tree)
     - 0
     - not run
     - 2.912 m of global route
     - :doc:`release12`
   * - record-ihp-1.2
     - ``trig_ihp``
     - built at 3c2afd6, whole sign-off with ``--record`` at 527f960, SIGNOFF PASS, 86.34 mW; own checks passed
     - +0.100 ns (sign-off)
     - 0
     - +0.062 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,405 cells, 62.0%
     - :doc:`release12`
   * - record-asap7-1.2
     - ``trig_asap7``
     - built from the tree of d52509f, 7 threads; in its ECO's detailed routing when this landed; sign-off's timing checks alone on its final.odb passed
     - +45.1 ps (sign-off timing, before the ECO)
     - 0
     - +2.7 ps (fast, sign-off timing, before the ECO)
     - 0
     - not run
     - not judged
     - :doc:`release12`
   * - repair-ihp (first ECO)
     - ``trig_ihp``
     - built from synthesis with the flow inputs of 3e54ca3, 6 threads; ECO at 3e54ca3; sign-off's timing checks alone failed setup
     - -0.182 ns (sign-off timing; 7 endpoints behind one ``sg13g2_nand4_1``)
     - -0.519 ns
     - +0.056 ns (fast, sign-off timing)
     - 0
     - not run
     - not judged
     - :doc:`reset_repair`
   * - repair-ihp
     - ``trig_ihp``
     - the same build, ECO and whole sign-off with ``--record`` at 6e4b227, SIGNOFF PASS, 85.89 mW; own checks and port table passed, views check failed on eight inputs
     - +0.081 ns (sign-off)
     - 0
     - +0.056 ns (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 38,382 cells, 61.9%
     - :doc:`reset_repair`
   * - repair-asap7 (first build)
     - ``trig_asap7``
     - built from synthesis with the flow inputs of 3e54ca3, 7 threads; ECO stopped twice in detailed routing (DRT-1231); sign-off's timing checks on its final.odb failed slew
     - +64.5 ps (sign-off timing, before the ECO)
     - 0
     - +0.58 ps (fast, sign-off timing, before the ECO)
     - 0
     - not run
     - not judged
     - :doc:`reset_repair`
   * - repair-asap7
     - ``trig_asap7``
     - built again from synthesis at ebaf831 (fanout limit 48), 8 threads; ECO had nothing to repair; whole sign-off with ``--record``, SIGNOFF PASS, 26.84 mW; own checks, port table and views check passed
     - +32.7 ps (sign-off)
     - 0
     - +2.2 ps (fast, sign-off)
     - 0
     - 0 (sign-off drc)
     - 29,954 cells, 62.5%
     - :doc:`reset_repair`
