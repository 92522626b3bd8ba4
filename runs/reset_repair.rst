=================================================
Register reset during a load, core reset release
=================================================

Three faults were found in the frozen RTL (f1f56a7) and its constraints. A
register reset that cut a ``COMMIT``'s load just after its marker let the old
marker answer the load of the reset values, so the core kept the committed
settings while every register read back its reset value. A register reset
between the stage 1 and stage 5 copies of the thresholds had a block compared
with one threshold and interpolated with another, which broke the
interpolator's assertion. And the release of ``rst_core_n`` was bounded only as
an asynchronous pin, so nothing timed the channel alignment that the
specification promises (section Resets).

The mend, commit by commit:

* f666830, bench: ``cut_commit``, ``cut_commit_traffic`` (IHP clocks, and
  ``clk_reg`` faster than ``clk_core``), and a model that follows the flush.
  They fail on the RTL of that commit (verification document, section Register
  reset during a load).
* e949de1, RTL: the register side flushes the core after its reset, and a
  marker in flight during the flush is abandoned; stage 5 copies the stage 1
  thresholds. All twelve runs of both levels' lists pass; mutants 28 of 30 and
  20 of 20.
* 59ab0fb, constraints: ``rst_core_n`` is a ``clk_core`` input with the sample
  interface's budget and a hold check in every SDC of both kits, and its
  synchronizer's first flop is a port register.
* 3e54ca3, documents; 6e4b227, the ECO's buffer beside a weak driver (below).

Each level was then built anew in a fresh clone. Run repair-ihp built
synthesis to the final database on 6 threads with the flow inputs of commit
3e54ca3 (every stage hash equal) and ran the ECO and the whole sign-off with
``make signoff-trig_ihp SIGNOFF_FLAGS=--record`` at commit 6e4b227. Run
repair-asap7 built the same tree on 7 threads; that build is described below,
and the level was built again from synthesis on 8 threads and signed off the
same way at commit ebaf831.

trig_ihp
========

The first ECO of repair-ihp, at 3e54ca3, ended 0.143 ns short in its own
estimate, and sign-off's timing checks on its database failed:

.. code-block:: text

    ECO after repair, routed nets from the SPEF
      slow  setup WNS -0.1433 TNS -0.3738 (5)  hold WNS 0.0000 TNS 0.0000 (0)
    FAIL  slack        29 of 30 items passed, 41 s
            fail setup/func/slow_1p08V_125C: -0.18212 ns (at least 0), u_event_file/read_pointer[8]$_SDFF_PP0_/Q to u_pair_select/open_valid$_SDFF_PP0_/D; 7 of 10197 endpoints miss, by 0.5193 ns in all

All seven endpoints lay in the pairing at stage 10, and every one behind the
same cell of the event file's read port:

.. code-block:: text

     1   61.7393    1.1294    0.9827    4.4614 v u_event_file/_6354_/Y (sg13g2_nand4_1)
     2   16.7467    0.0875    0.4139    4.8753 v u_pair_select/place12350/X (sg13g2_buf_4)

An ``sg13g2_nand4_1``, which has no larger size, drove 62 fF of wire to the
pairing at 1.13 ns of slew. The ECO repairs setup by sizing and pin swaps only,
so it could not mend it, and the repair at global route had not buffered it
either (it ended at -0.088 ns there). The same path also carries a string of
nine ``rebuffer`` cells on the way to ``open_valid``, from that repair, which
was left as it is.

The ECO now puts a buffer beside each driver on a failing slow-corner path
whose output slew is above a level's ``ECO_DRIVER_BUFFER`` (0.5 ns and
``sg13g2_buf_4`` on IHP; ASAP7 sets none). On the failed database, with
placement estimates for the new nets, the worst path went from -0.182 to
+0.67 ns. The ECO of 6e4b227 then printed:

.. code-block:: text

    ECO: u_event_file/_6354_/Y buffered by sg13g2_buf_4, slew 1.129 ns
    ECO: u_pair_select/_533_/Y buffered by sg13g2_buf_4, slew 0.604 ns
    ECO after repair, routed nets from the SPEF
      slow  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO: 7 cells new or resized
    SIGNOFF PASS trig_ihp: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 1.608 ns at trg_valid, port-register skew up to 0.078 ns (limit 0.107), insertion 1.825 ns
    OWN CHECKS PASS: trig_ihp
    PORT TABLE PASS: trig_ihp, 428 ports in 82 rows, worst setup 1.202 ns at scan_out[0], worst hold 0.067 ns at smp_in_valid: build/trig_ihp/port_slack.rst
    VIEWS ABSTRACT PASS: trig_ihp, 428 signal pins (west 161 on Metal3, east 171 on Metal3, south 96 on Metal2), supplies VDD VSS on TopMetal1 only, nothing above it, die 1120.32 x 933.66 um as in the DEF and GDS
    VIEWS TIMING FAIL: trig_ihp, 8 ports off the flat slack beyond tolerance

The views check failed on hold at eight register-port inputs, at the fast
corner: through the timing model ``reg_addr[0]`` reads 0.455 ns of hold slack
and 0.437 ns flat, and ``reg_wdata[14]`` 0.307 and 0.285 ns, against a
tolerance of 0.016 ns. The model keeps one table an arc, from the late path,
so hold through it reads better than flat (integration notes, section Hand-off
views); on these inputs the difference now passes the check's tolerance. It
stays open (``signoff/pending``).

.. image:: images/reset_repair_ihp_eco.png

*repair-ihp, cells by unit as in the physical plan.*

trig_asap7
==========

The first build of repair-asap7 came out of detailed routing with no
violation, and its ECO at 6e4b227 found one flow-only path short, ``scan_en``
at the functional budget into a clock gate's test enable, which sign-off does
not time that way:

.. code-block:: text

    ECO before repair
      slow  setup WNS -9.9061 TNS -9.9061 (1)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO: 2 cells new or resized
      place2466 BUFx12f_ASAP7_75t_SL
      input77 BUFx10_ASAP7_75t_SL

The detailed router then stopped in its second pass, on a pin of a net that
the ECO had not touched:

.. code-block:: text

    [ERROR DRT-1231] Pin u_sample_delay/g_stage\[6\].stage_data\[37\]$_DFF_P_/SE does not have access point

With that pin's net rerouted from the start (commit 62d56be), the second try
stopped in its third pass on two more scan pins (``u_front/s5_lane[4]`` SI,
``u_sample_delay/g_stage[5].stage_data[89]`` SI), 341, 299 and 295
violations into it. ``input77``, the ``scan_en`` input buffer, drives 17
tree buffers over the whole die, and rerouting its net had the router rip up
wiring along it.

Sign-off's timing checks on the final database before the ECO
(``-D stage=final --only timing``) passed setup (+64.5 ps) and hold
(+0.58 ps) but failed ``electrical``: 26 scan-enable pins over the 320 ps
slew limit at SS, all on one net.

.. code-block:: text

    u_event_file/g_entry[22].u_gate/u_cell/SE: slew 352.4 net net2459 driver place2460 BUFx24_ASAP7_75t_L out-slew 74.9 in-slew 32.8 fanout 108

The driver was the largest buffer, its own output slew 74.9 ps, and the
flow's estimates of the same pin were 110 ps from placement and 80 ps from
global routing, so the flow's repair never saw the net and the ECO's sizing
could not mend it. Sign-off's extraction gives the net 21.4 fF. 45 nets of
that database had more than 48 loads, nearly all leaves of the scan-enable
tree; the largest, 108 and 85. The ASAP7 flow SDC now gives the flow's repair a
fanout limit of 48 (commit ebaf831; sign-off's SDCs set none), and the level
was built again from synthesis on 8 threads.

The second build (8 threads, whole sign-off at ebaf831) routed clean, and its
ECO found nothing to repair, so its wiring is the router's:

.. code-block:: text

    ECO before repair
      slow  setup WNS 0.0000 TNS 0.0000 (0)  hold WNS 0.0000 TNS 0.0000 (0)
    ECO: no net to reroute, wiring unchanged
    SIGNOFF PASS trig_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, record
    SCAN SHIFT PASS: 8 chains, 1414 shift cycles
    PORT TIMING PASS: worst slack 0.237 ns at trg_frac[1], port-register skew up to -0.012 ns (limit 0.030), insertion 0.238 ns
    OWN CHECKS PASS: trig_asap7
    PORT TABLE PASS: trig_asap7, 428 ports in 82 rows, worst setup 130.7 ps at scan_out[1], worst hold 4.1 ps at scan_in[7]: build/trig_asap7/port_slack.rst
    VIEWS ABSTRACT PASS: trig_asap7, 428 signal pins (west 161 on M4, east 171 on M4, south 96 on M5), supplies VDD VSS on M7 only, nothing above it, die 98.496 x 82.08 um as in the DEF and GDS
    VIEWS TIMING PASS: trig_asap7, 120 rows, wrapper within 13.5 ps of flat (at scan_out[0])

Every scan-enable pin is now within the slew limit (the ``electrical``
check passed in both modes at all three corners). Setup slack is +32.7 ps,
14.7 ps less than release 1.1's; its paths were not studied further, since
the level meets timing.

.. image:: images/reset_repair_asap7_eco.png

*repair-asap7, cells by unit as in the physical plan.*

Figures
=======

Sign-off figures, with the last recorded runs before the mend:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``trig_asap7`` release 1.1
     - repair-asap7
     - ``trig_ihp`` record-ihp-1.2
     - repair-ihp
   * - setup, slow corner
     - +47.4 ps
     - +32.7 ps
     - +0.100 ns
     - +0.081 ns
   * - hold, fast corner
     - +2.8 ps
     - +2.2 ps
     - +0.062 ns
     - +0.056 ns
   * - power, ``workload`` activity
     - 26.9 mW
     - 26.8 mW
     - 86.3 mW
     - 85.9 mW
   * - of which clock tree
     - 11.3 mW
     - 11.3 mW
     - 28.6 mW
     - 28.0 mW
   * - static IR drop
     - 1.15%
     - 1.07%
     - 0.095%
     - 0.100%
   * - port registers from the mean, ``func`` (sign-off)
     - 18.3 ps
     - 12.3 ps
     - 0.098 ns
     - 0.115 ns
   * - port registers from the mean (the project's check)
     - 8 ps
     - 12 ps
     - 0.045 ns
     - 0.078 ns
   * - wire length
     - 0.170 m
     - 0.169 m
     - 2.24 m
     - 2.22 m
   * - cell area
     - 4,550.9 um2
     - 4,547.7 um2
     - 620,935 um2
     - 620,844 um2
   * - cells, buffers and ties aside (synthesis)
     - 26,501
     - 26,482
     - 27,569 (release 1.1)
     - 27,636
   * - mutants caught (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The clock-tree split is ``scripts/power_breakdown.py`` on each run's
``power/instances.tsv``.

The core reset's release
========================

``rst_core_n`` is now timed like a sample input, at the first flop of the
core reset synchronizer, in every mode:

.. list-table::
   :header-rows: 1

   * - level
     - budget (input delay)
     - setup slack, slow corner
     - hold slack, fast corner
     - synchronizer's first flop from the mean clock (the project's check)
   * - ``trig_asap7``
     - 0 to 0.32 ns
     - 293.1 ps
     - 11.4 ps
     - +0.000 ns
   * - ``trig_ihp``
     - 0 to 2.1 ns
     - 1.802 ns
     - 0.246 ns
     - +0.028 ns

The hand-off SDC is the ``func`` SDC, and the timing models are written from
it, so both carry the budget; the views check times the port through the
model like the others (within 4.5 ps and 0.019 ns of flat for setup).

Not run
=======

* No release run: both levels were built in clones, at the commits above, not
  in one clean ``make -j2 signoff SIGNOFF_FLAGS=--release`` of one commit.
* The views check of ``trig_ihp`` failed (above), and stays listed in
  ``signoff/pending``. No change to the timing models was tried.
* The nine ``rebuffer`` cells on the pairing's path in repair-ihp were left as
  the flow built them; with the ECO's buffer the path meets timing.
* The ASAP7 ECO's routing stop (DRT-1231) was not mended, only avoided: the
  second build's ECO had nothing to route.
* ``lock`` was not applicable in the clones (no locked limits beside them);
  the limits in the repository equal the locked ones, which CI's ``lock`` check
  compares.

CI (``.ci/run``, empty HOME, fresh clone of commit cf5d16e, 4 cores) passed:
``8 passed, 0 failed``.
