=====================
Second pass to GDS
=====================

Both levels were rebuilt from synthesis with the RTL of commit f1f56a7
(unchanged since pass-1) and the flow of commit 27c248d. Three changes came
from pass-1's reports:

* Synthesis keeps every state register's RTL encoding
  (``flow/common/synth_canonicalize.tcl``). In pass-1, Yosys recoded
  ``status_select`` in the register port one-hot on both kits, and sign-off's
  register comparison failed on the registers that had no RTL partner.
* IHP repairs with 0.2 ns of setup margin and 0.05 ns of hold margin (0.05 and
  0.03 in pass-1), because the event file's clock-gate enables read 0.31 ns
  better at global route than at sign-off.
* ASAP7 repairs hold with 3 ps of margin (10 ps in pass-1, which put 4,618
  hold buffers on scan links) and eases global-route capacity on M2 and M3
  (``flow/asap7/route_layers.tcl``).

The ECO stage now runs on both levels from a clean build: it takes sign-off's
extraction of ``final.odb`` from a run of the parasitics check alone.

trig_ihp
========

The flow ran from synthesis to GDS in 41 minutes on 7 threads, 25 of them in
detailed routing (7,910 router violations after the first pass, 0 after the
fifth). Global routing had no overflow (Metal2 65%, Metal3 55%). With sign-off's
SPEF the ECO found no endpoint below zero at either corner. Within its margins
it resized one buffer in the event file and added one delay cell, and rerouted
four nets (245 router violations to 0, no antenna violation).

The whole sign-off run of ``eco.odb`` (``make signoff-trig_ihp``, with
``--record``) passed every check except three that failed only because their
rows were still in ``signoff/pending``:

.. code-block:: text

    FAIL  rtl     fail pending/registers: nothing fails under the pending row trig_ihp:rtl:registers: remove the row
    FAIL  slack   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    FAIL  record  fail pending/*: nothing fails under the pending row trig_ihp:record: remove the row
    PASS  drc     3 of 3 items passed, 2430 s
    SIGNOFF FAIL trig_ihp (not signed off): 26 passed; failed: rtl, slack, record

The rows were removed, and the run wrote the level's row of
``runs/signoff.csv``. The project's own checks passed on the same database:

.. code-block:: text

    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.647 ns at trg_lane[2], port-register skew up to 0.086 ns (limit 0.107), insertion 1.550 ns
    LAYOUT CHECK PASS
    CURRENT DENSITY PASS: 2 nets within the technology LEF's limits
      (worst: Metal1 at 30.5% of its limit)

.. list-table::
   :header-rows: 1

   * - figure
     - pass-1, after its ECO
     - pass-2, after its ECO
   * - setup, func, slow / typical / fast
     - -0.018 ns / not recorded / not recorded
     - +0.125 / +1.553 / +1.929 ns
   * - hold, fast (func and shift)
     - +0.021 ns
     - +0.024 ns, at the input register ``u_front/u_input/data[19]``
   * - register comparison with the RTL
     - 33 registers unpaired
     - pass
   * - synthesized logic cells (buffers and ties aside)
     - 27,728
     - 27,569 (28,982 with them)
   * - cell area, utilization
     - 647,441 um2, 64.6%
     - 645,718 um2, 64.4%
   * - wire length
     - 1.571 m
     - 1.582 m
   * - power (workload), IR drop
     - 101.8 mW, 0.138%
     - 100.5 mW, 0.134%
   * - port-register skew, project's check (bar 0.107 ns)
     - 0.114 ns, fail
     - 0.086 ns
   * - port-register skew, sign-off (bar 0.3 ns)
     - 86.6 ps (before the ECO)
     - 0.106 ns

A second whole run of the same database (``make signoff-trig_ihp``, without
``--record``) then ended, with the own checks passing again:

.. code-block:: text

    PASS  rtl          5 of 5 items passed, 297 s
    PASS  slack        30 of 30 items passed, 567 s
    PASS  drc          3 of 3 items passed, 2363 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS trig_ihp: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    OWN CHECKS PASS: trig_ihp

The worst setup path is now ``u_pair_select/s10_candidate[0]`` (+0.125 ns), in
the pairing stage that reads the event file, and the clock-gate enables that
failed in pass-1 have margin.

.. image:: images/pass2_ihp_eco.png

*Cells of* ``eco.odb`` *by unit. IHP places without region guides (run
trial-1), so the units are not in the planned columns.*

trig_asap7
==========

With 3 ps of hold margin the tree step added 2,361 hold buffers for 1,657
endpoints and global routing 273 more (pass-1: 4,618 at the tree). Global
routing had no overflow, and with the new capacity settings moved wire off the
pin layers:

.. list-table::
   :header-rows: 1

   * - global-route usage
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - pass-1 (flat 0.25)
     - 96,597
     - 110,778
     - 43,567
     - 21,489
     - 1,620
     - 931
   * - pass-2
     - 73,018
     - 97,333
     - 61,408
     - 35,634
     - 4,504
     - 1,661

The detailed router went from 8,967 violations after its first pass to 1,072,
796, 13 and 0, in 99 minutes on 8 threads (pass-1: 10,503, 1,663, then
stopped). Its first pass alone took 21 minutes, so the router's time is set
by the density of pins and cells more than by the global routes. The routed
level has 31,357 cells at 64% utilization, 23.5% of them SLVT, and 158.2 mm of
wire.

A whole sign-off run of ``final.odb`` (``signoff run signoff/trig_asap7.toml
-D stage=final``) passed every check but two. Setup was met with 73.7 ps at SS
(63 ps better than the flow's estimate at global route), and hold at the fast
corner missed on one scan link by 0.025 ps. The level had no recorded row yet:

.. code-block:: text

    fail hold/func/FF: -2.5e-05 ns (at least 0), u_front/u_stage4_samples/data[83]$_DFF_P_/QN to
         u_front/s2_upper_known[9]$_DFF_P_/SI; 1 of 10172 endpoints miss, by 2.5e-05 ns in all
    PASS  drc          3 of 3 items passed, 857 s
    ERROR record       runs/signoff.csv has no row for trig_asap7: run once with --record, and commit it
    SIGNOFF FAIL trig_asap7 (not signed off): 26 passed; failed: slack, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``final.odb``)
     - value
   * - setup, func, SS / TT / FF
     - +73.7 / +204.0 / +243.4 ps
   * - hold, func and shift, SS / TT / FF
     - +13.0 / +4.4 / -0.025 ps
   * - port registers from the mean ``clk_core`` arrival
     - 9.5 ps (bar 40 ps in sign-off, 30 ps in the plan)
   * - clock latency at SS, clock slew at TT
     - 236.8 ps, 25.2 ps
   * - power on the workload (TT), IR drop
     - 26.9 mW, 1.09% (VSS) and 0.99% (VDD)
   * - DRC, LVS
     - 0 violations beyond the classes that a stock block also shows (16,190 markers in those), pass

The ECO stage did not finish on this database. With 3 ps of hold margin it
resized or added 80 cells for the 86 endpoints under that margin and rerouted
160 nets. Its detailed routing spent 17 minutes a pass on the whole die and
then stopped in the third pass:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 331.
    [INFO DRT-0199]   Number of violations = 270.
    [ERROR DRT-1231] Pin u_sample_delay/g_stage\[2\].stage_data\[22\]$_DFF_P_/SE does not have access point

That flop lies 30 um from every changed cell and its scan-enable net was not
rerouted. A second run with 1 ps of hold margin (7 hold buffers) that also
rerouted the nets of every cell within 1 um of a changed one (408 nets) began
with 1,406 violations and stopped on the same pin in the same pass. Our reading, not checked in the router's code, is that an
incremental run gives access points only to the pins of nets that it routes,
while its third pass also rips up untouched nets where violations remain, so
such a net then has a pin that it cannot reach. The third run named the pin's net for rerouting from the start
(``ECO_REROUTE_PINS``), repaired hold without margin and rerouted no
neighbours. It added one hold buffer (``HB4xp67``), rerouted three nets, and
the router went from 276 violations to 260, 260, 2 and 0 in 76 minutes on 7
threads, with no antenna violation. Almost all of those violations lie in
wiring that the ECO did not touch, and the router re-checks the whole die in
every pass, so an ECO on this level costs more than an hour however small.

The whole sign-off run of ``eco.odb`` (``make signoff-trig_asap7``, with
``--record``) passed every check but hold at the fast corner. The buffer closed
the miss of ``final.odb``, but three other scan links, whose wiring the router
had redone, now miss by up to 0.35 ps:

.. code-block:: text

    fail hold/func/FF: -0.000346 ns (at least 0), u_event_file/s9_count[1]$_DFF_P_/QN to
         u_sample_delay/g_stage[7].stage_data[73]$_DFF_P_/SI; 3 of 10172 endpoints miss, by 0.000605 ns in all
    PASS  drc          3 of 3 items passed, 811 s
    SIGNOFF FAIL trig_asap7 (not signed off): 26 passed; failed: slack
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 0.227 ns at smp_out_valid, port-register skew up to 0.016 ns (limit 0.030), insertion 0.228 ns
    LAYOUT CHECK PASS
    OWN CHECKS PASS: trig_asap7

The two rows went into ``signoff/pending``, and ``--only slack`` then reads
them as open. A second ECO round would take another 80 minutes or so and did
not fit in this pass. Setup is +74.4 / +204.0 / +243.7 ps at SS / TT / FF, the
port registers lie within 9.5 ps of the mean arrival, the IR drop is 1.09%, and
power on the workload is 26.9 mW.

.. image:: images/pass2_asap7_eco.png

*Cells of* ``eco.odb`` *by unit.*

Before the third ECO run, the sign-off run of ``final.odb`` was repeated with
``--record``. The project's own checks also passed on ``final.odb``:

.. code-block:: text

    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 0.236 ns at smp_out_valid, port-register skew up to -0.008 ns (limit 0.030), insertion 0.237 ns
    LAYOUT CHECK PASS   (SLVT 23.5% of 31357 cells, at most 32%)
    The ASAP7 technology LEF (asap7_tech_1x_201209.lef) gives no DCCURRENTDENSITY limits, so there is no current density to judge.

.. image:: images/pass2_asap7_final.png

*Cells of* ``final.odb`` *by unit, in the planned columns.*
