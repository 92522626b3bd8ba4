======================
First pass to GDS
======================

Both levels were taken from the trial netlist's RTL (commit f1f56a7) through
scan stitching, clock tree, routing and GDS with the flow of commit eebb586, and
``trig_ihp`` through a whole sign-off run. ``trig_asap7`` was still in detailed
routing when this record was written.

trig_ihp
========

Eight chains were stitched by location after global placement, and the stock
tree builder built both clocks with at most eight loads a buffer. After the
tree the flow read its SDC again and repaired setup and hold at both corners.
Global routing had no overflow (Metal2 64%, Metal3 55%), and the detailed router
went from 8,174 violations to 0 in six passes (37.5 minutes on 6 threads).

The whole sign-off run (``signoff run signoff/trig_ihp.toml``) gave SIGNOFF
FAIL. These passed: lock, design, bench, coverage, mutants, gatesim, size,
equiv, placement, grid, routing, antenna, drc, lvs, corners, parasitics,
clocks, electrical, constrained, exceptions and goals. The rest:

.. code-block:: text

    fail  setup/func/slow_1p08V_125C  -0.2582 ns, u_front/s8_valid$_SDFF_PP0_/Q to
          u_event_file/g_entry[2].u_gate/u_cell/GATE; 15 of 10183 endpoints miss, by 1.223 ns in all
    fail  hold/func/fast_1p32V_m40C   -0.013593 ns, smp_in_data[80] to u_front/u_input/data[80]$_DFF_P_/D;
          12 of 10175 endpoints miss, by 0.1048 ns in all
    fail  rtl registers  33 of 5091 registers' next states differ from the RTL: u_register_port.status_select[1],
          u_register_port.reg_rdata[0] ...
    fail  structure unread_input  reg_wdata[24] ... and 3 more
    fail  crossings  864 unlisted crossings
    fail  sdc input_delay/func  scan_in[0] ...: no [[timing.port]] gives input_ns
    error power, ir  the [power] workload "test=workload" matched no run
    error record  runs/signoff.csv has no row for trig_ihp

Causes and fixes:

* The setup miss is the enable of the event file entries' clock gates. A clock
  gate is clocked at the root side of its own branch, about 1 ns before the
  flops behind it, so its enable has a cycle less that much, and a nor3_1 drove
  67 fF of enable wiring at 1.33 ns of slew. A scripted ECO on the routed
  database is the next step.
* The hold miss is one input register clocked 64 ps after the mean arrival at
  the fast corner, against an input delay of 0. The same ECO adds delay there.
* The ``rtl`` miss comes from synthesis, not layout (``equiv`` of the final
  netlist against synthesis passes): Yosys recoded ``status_select`` in the
  register port as a state machine with two more bits, which the comparison
  cannot pair. The next synthesis turns state-machine recoding off.
* ``structure``, ``crossings`` and ``sdc`` needed entries in the sign-off
  configuration: the unread write-data bits 31 to 24 (no register field is
  wider than 24 bits), the crossings by scheme (synchronizers for the
  handshakes and the core's flags, qualified data for the shadow settings, the
  event index and the snapshot), and the scan ports' budgets in ``func``. With
  those, ``--only structure,crossings`` passes on the same database.
* ``power`` and ``ir`` named the workload run without its second plusarg. With
  the full name they pass (``--only power,ir``): 101.8 mW, of which 46.2 mW is
  clock power, and 0.138% of drop (1.65 mV) with the grid fed only where
  TopMetal2 straps every 151.2 um cross the block's TopMetal1 pins.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells
     - 38,109 (27,728 logic cells), 647,441 um2, utilization 64.6%
   * - clk_core latency at slow / typical / fast
     - 1.680 / 1.076 / 0.739 ns
   * - port registers from the mean arrival
     - at most 86.6 ps, against 300 ps
   * - clock slew at typical
     - 65.7 ps, against 150 ps
   * - setup, func, slow / typical / fast
     - -0.258 / +1.406 / +1.842 ns
   * - hold, func, slow / typical / fast
     - +0.051 / +0.020 / -0.014 ns
   * - wire length
     - 1.571 m, 243,281 vias
   * - DRC, LVS, router violations, antenna
     - 0, pass, 0, pass

.. image:: images/pass1_ihp_final.png

ECO on the routed database
--------------------------

``make eco LEVEL=trig_ihp`` (``flow/common/eco.tcl``) read the routed database
with the sign-off parasitics of both corners; its slack before repair matched
sign-off's (-0.2582 ns setup, -0.0136 ns hold). It upsized 16 cells and swapped
pins on 4 for setup (rebuffering stopped on the incremental global routes,
RSZ-0074, so only sizing and swaps were used), added 36 delay cells for hold,
mostly between ``smp_in_data`` ports and their input buffers, moved only the
52 new or resized cells, and rerouted 126 nets: 469 router violations to 0 in
five passes, no antenna violation. The whole sign-off run of the ECO database:

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup, func, slow
     - -0.2582 ns, 15 endpoints, -1.223 ns in all
     - -0.0184 ns, 1 endpoint
   * - hold, fast (func and shift)
     - -0.0136 ns, 12 endpoints
     - met (+0.0205 ns in shift)
   * - hold, func, slow
     - +0.051 ns
     - +0.153 ns

The remaining path is ``u_event_file/read_pointer[18]`` to
``u_pair_select/s10_open_pos[6]``, which was -0.179 ns before. The ECO's own
estimate gave +0.052 ns, but the resized buffer's net came out about 70 ps
slower once extracted, because the ECO estimates changed nets from placement.
A second round that upsizes the nand4_1 cells on the path is next. The run was
stopped before gatesim, mutants, rtl, drc, ir, goals and record reported, so
those are still to be judged on the ECO database.

The project's own checks on the ECO database: the scan shift passes through
all eight chains, the layout check passes, and the port check fails on 61
input registers clocked up to 0.114 ns after the mean arrival against the
project's bar of 0.107 ns (2% of the period); before the ECO they were within
0.071 ns.

trig_asap7
==========

The tree put 4,618 hold buffers in, mostly on the QN-to-SI links of the scan
chains, where SDFH flops sit side by side. Port registers were within 5 ps of
the mean arrival (limit 30 ps), with a mean latency of 247 ps at the slow
corner. Global routing had no overflow, with +10.7 ps of setup and +10.0 ps of
hold slack estimated by the flow, 33,701 cells, 65.8% utilization and 21.8%
SLVT. Usage was 50.5% on M2 and 39.7% on M3 but only 1.2% on M6 and 0.7% on M7,
and the detailed router converged slowly: 10,503 violations after its first
pass, 1,663 after the second, about 30 minutes a pass on 6 threads. Lower
global-route adjustments on M4 to M7 would move long wires up and off the
crowded pin layers; that is for the next run. No sign-off ran on this level.
