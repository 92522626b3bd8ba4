# Ongole-TRIG trigger block

An oscilloscope window and slew-rate trigger. Every core clock cycle it takes a
block of 16 converter samples, finds where the signal enters or leaves an
amplitude window with hysteresis, times each crossing to 1/32 of a sample,
qualifies the crossings by edge, pulse width or transition time with holdoff,
and passes the block on with its trigger mark, 15 cycles after it arrived. One
SystemVerilog RTL is hardened twice as a flat macro: `trig_asap7` on ASAP7 at
1.25 GHz and `trig_ihp` on IHP SG13G2 at 187.5 MHz.

![trig_asap7, run repair-asap7](doc/layout_asap7.png)

*`trig_asap7` as signed off in run repair-asap7, cells by unit: lanes on the west (green), the window spine and interpolators in
the middle (orange), the event file and qualifiers to the east (purple), the
sample delay line through all of them (blue), the register port along the south
edge (brown) and the mark and output stage at the east edge (red).*

![trig_ihp, run repair-ihp](doc/layout_ihp.png)

*`trig_ihp` as signed off in run repair-ihp, in the same colours: placed by the
physical plan's columns, with the event file in entry tiles east of the spine
and the mark and output stage at the east edge.*

## Since release 1.1

Release 1.2 is not made: no clean release run of one commit has followed
release 1.1. Both levels are signed off on the current RTL and constraints in
runs repair-ihp and repair-asap7 (run record Register reset during a load, core
reset release), and every figure on this page is from those runs unless a row
names another. repair-ihp was built from synthesis in a fresh clone whose flow
inputs equal commit 3e54ca3's, and ran its ECO and whole sign-off at commit
6e4b227. repair-asap7's first build hit two faults of its own (below) and was
built again from synthesis at commit ebaf831, which adds a fanout limit to the
ASAP7 flow SDC and changes nothing that `trig_ihp` builds from; its ECO found
nothing to repair, and its whole sign-off ran at that commit. Both gave
`SIGNOFF PASS`, and the project's own checks and port tables passed on both;
the views check passed on `trig_asap7` and failed on `trig_ihp` (below).
CI passed at commit cf5d16e, which records these runs.

* **Register reset during a load (RTL, commit e949de1).** A register reset that
  cut a `COMMIT`'s load could let the old marker answer the load of the reset
  values, so the core kept the committed settings while the registers read back
  their reset values, and a block could be compared with one threshold and
  interpolated with another. The register side now flushes the core after its
  reset: the marker in flight is abandoned, and every load is answered by its
  own marker at any ratio of the two clocks. Stage 5 takes its thresholds from
  the stage 1 copy. Three bench runs added for it failed before and pass now
  (verification document, section Register reset during a load).
* **The core reset's release is timed (commit 59ab0fb).** `rst_core_n` is a
  `clk_core` input with the sample interface's budget and a hold check in every
  mode, in the hand-off SDC and timing models too, and its slack is in the port
  tables (integration notes, section Resets and alignment). It was bounded only
  as an asynchronous pin, so the channel alignment that the specification
  promises rested on nothing.
* **`trig_ihp` power.** The clock tree is built of `sg13g2_buf_8` without dummy
  loads, and every delay-line and output register is held in its column and
  lane band (run record Release 1.2). The level draws 85.9 mW on the workload,
  against 115.4 mW in release 1.1 and 100.9 mW in release 1.0.
* **`scan_en` is timed in mode `shift`** with the scan ports' input delay on
  both shift clocks, and both flow SDCs time it into the `clk_reg` flops too.
* The ECO buffers a weak driver on a failing path where a level asks
  (`ECO_DRIVER_BUFFER`, IHP only); repair-ihp's first ECO missed setup by
  0.182 ns behind one `sg13g2_nand4_1` that has no larger size.
* `trig_asap7`'s first build failed sign-off's slew limit on a 108-pin
  scan-enable net (352 ps against 320 ps) that the flow's estimates put at
  80 ps, and its ECO stopped twice in detailed routing (DRT-1231). The ASAP7
  flow SDC now limits fanout to 48 for the flow's repair. The level's setup
  slack is +32.7 ps (release 1.1: +47.4 ps) and its hold slack +2.2 ps.

Open from these runs: the views check of `trig_ihp` fails on hold at eight
register-port inputs, where the timing model reads 0.017 to 0.022 ns better
than flat against a tolerance of 0.016 ns (`signoff/pending`).

## Release 1.1

**Release 1.1 is commit a071279, tagged `v1.1`.** One `make -j2 signoff
NUM_CORES=7 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release` in a fresh clone of that
commit, from an empty build, gave `SIGNOFF PASS` with the release bars on
`trig_asap7` and `trig_ihp` (run release-1.1, run record Release 1.1,
section Release run). The same run passed the project's own checks, wrote and
checked the hand-off views of both levels and wrote the port tables, and its
figures equalled `runs/signoff.csv`: those of release 1.0 for `trig_asap7` and
of run record-ihp-1.1c for `trig_ihp`. CI passed at the same commit. The RTL,
the limits and the bench are those of release 1.0; the RTL is frozen at commit
f1f56a7.

What changed since release 1.0, all in the IHP flow and the project's checks:

* `trig_ihp` is placed by the physical plan's columns: lanes west, the window
  spine and interpolators in the middle, the event file with its clock gates in
  entry tiles east of them, the pair select and qualifiers on its read side,
  the status snapshot beside it, and the mark and output logic at the east
  edge (physical plan, sections Regions and Unit placement).
* The flow's parasitic estimates on IHP are fitted to sign-off's extraction:
  on the guided level the global-route estimate had been up to 0.954 ns
  optimistic, and is at most 0.351 ns optimistic with the fitted values
  (physical plan, section Estimates and extraction).
* The ECO balances the port registers to the mean clock arrival
  (`flow/common/port_balance.tcl`): on IHP the output register's gated branch
  came out early and some ungated leaves at the east edge late.
* The project's port check now times the clock nets behind the clock gates
  with their wires. Its own extraction had left 1,035 of their drivers
  unannotated on IHP (557 nets on ASAP7), so gated branches read early; it
  now fails where any driver with a load has no parasitics
  (`doc/verification.rst`).

`trig_ihp` draws 14% more power than in release 1.0 (115.4 against
100.9 mW, with the same activity), from 35% more wire; its setup slack is
+0.113 ns (release 1.0: +0.125 ns) and its hold slack +0.059 ns (+0.026 ns).
`trig_asap7` was built again from an empty build: two of its stage hashes
moved (placement, for the kit guides in `flow/common/regions.tcl`, and the
ECO, for `flow/common/eco.tcl` and `flow/common/port_balance.tcl`, which it
does not run), its clock-tree database came out the same file as release
1.0's, and every figure repeated release 1.0.

Release 1.1's own figures are those of run release-1.1 at commit a071279 (run
record Release 1.1).

## Release 1.0

**Release 1.0 is commit b22f7dd, tagged `v1.0`.** One `make -j2 signoff
NUM_CORES=7 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release` in a fresh clone of that
commit, from an empty build, gave `SIGNOFF PASS` with the release bars on both
levels (run release-1.0, record `runs/release.rst`). A later commit added a
test to the bench (every block-stamp bit of the event file read at both
values) for a mutant that the release's IHP sign-off left alive (commit
ebe0170).

## Targets and results

Every figure is from runs repair-asap7 (commit ebaf831) and repair-ihp
(commit 6e4b227), sign-off or the project's own checks on each level's
signed-off ECO database (run record Register reset during a load, core reset
release). Slack is `clk_core` at the slow corner with uncertainty and 5%
derates, and hold is at the fast corner. `signoff/pending` lists the one
miss.

| target | ASAP7 | measured | IHP | measured |
|---|---|---|---|---|
| core clock, setup | 1.25 GHz | +32.7 ps | 187.5 MHz | +0.081 ns |
| hold, fast corner | met | +2.2 ps | met | +0.056 ns |
| cells (buffers and ties aside) | about 46,000 | 26,482 (synthesis) | about 29,000 | 27,636 (synthesis) |
| latency, input to output register | at most 18, fixed | 15 in every run and mode | same | 15 in every run and mode |
| throughput | 16 samples a cycle | 16 (bench `workload`) | same | 16 |
| utilization (first placement) | 58% | 57.1% | 58% | 58.1% |
| outline, die area | 1.2:1, at most 8,085 um2 | 98.5 x 82.1 um, 8,084.6 um2 | 1.2:1, at most 1,046,000 um2 | 1,120.3 x 933.7 um, 1,045,997 um2 |
| SLVT share | at most 32% | 24.4% | - | - |
| static IR drop | at most 3% | 1.07% (26.8 mW) | at most 3% | 0.100% (85.9 mW) |
| power, workload, one instance | none given | 26.8 mW, clock tree 11.3 mW (42%) | at most 100.9 mW (release 1.0's) | 85.9 mW, clock tree 28.0 mW (33%) |
| port registers from the mean clock (sign-off, `func`) | 30 ps | 12.3 ps | 300 ps | 0.115 ns |
| port registers from the mean clock (own check, sample, mark and core reset ports) | 30 ps | 12 ps | 0.107 ns (the project's) | 0.078 ns |
| worst slack at a sample, mark or register port | reported | setup 237.2 ps, hold 8.8 ps | reported | setup 1.582 ns, hold 0.067 ns |
| slack at `rst_core_n`'s release | reported | setup 293.1 ps, hold 11.4 ps | reported | setup 1.802 ns, hold 0.246 ns |
| DRC, LVS | clean | pass, pass | clean | pass, pass |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.
The slack at every port is tabled in the integration notes, section Port
timing.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size, frozen
(changed since only at commit e949de1, for the failing runs named in its
message); the reference model and the self-checking bench (12 runs, every
trigger mode with and without the slope rule and holdoff, age and
overrun-count saturation, resets at every phase of a transfer, register resets
cut into a load at both clock ratios, all passing on both levels; 100% of
lines and branches; 28 of 30 and 20 of 20 mutants caught, the two survivors
shown equivalent; the gate-level runs); the four-state check; constraints by
mode, the core reset's release included; both levels from a clean build to a
signed-off ECO database, `trig_ihp` placed by the physical plan's columns; the
hand-off views, checked in a wrapper against the flat netlist (but for the miss
below); the per-port slack tables; the
project's own checks of scan shift, port timing and port-register skew (with
every net annotated), layers and current density, each seen to fail once on a
spoiled input (`doc/verification.rst`).

Open:

* Release 1.2 is not made: a clean `make -j2 signoff NUM_CORES=7
  SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release` of one commit is still to run, and
  with a row in `signoff/pending` it cannot pass the release bars yet.
* The views check of `trig_ihp` fails on hold at eight register-port inputs:
  through the fast-corner timing model `reg_addr[0]` reads 0.455 ns of hold
  slack and 0.437 ns flat, against the check's tolerance of 0.016 ns, and
  seven more inputs read 0.017 to 0.022 ns better (`signoff/pending`). The
  models keep one table an arc, from the late path (below).
* The port balance can only delay, and on repair-ihp it still acted: three
  port registers that extraction put 0.107 ns late were moved one level up
  their branch and delayed back with one `sg13g2_buf_4`.
* The project's port check holds the registers of the sample and mark ports
  and the core reset only; sign-off's skew check counts every register on a
  port path, in `func` up to 0.115 ns from the mean on repair-ihp (an
  event-file register), within its 0.3 ns. Since `scan_en` is timed in
  `shift`, every register is on a port path there, and its figure is
  0.172 ns against that mode's 0.8 ns.
* The fitted IHP parasitics still leave the global-route estimate up to
  0.351 ns optimistic on single paths, above the 0.2 ns setup margin, and the
  placement estimate up to 1.46 ns; the ECO, which reads sign-off's own
  extraction, closes such a path.
* On IHP an event-file clock gate is still clocked about 0.8 ns before the
  flops that launch its enable, because the tree builder balances the gated
  flops below it; this is the largest term of those paths.
* The guided IHP level keeps 35% more wire than release 1.0 (2.24 against
  1.66 m), most of it in the cross-lane logic's nets, which reach across lane
  bands that span the whole height. On repair-ihp the register port lies
  from 0.23 to 0.69 of the width, east of the plan's 0 to 0.45, and the event
  file from 0.58 to 0.97 (plan 0.50 to 0.80).
* `trig_asap7` builds its tree of `BUFx24_ASAP7_75t_L`, the tree builder's
  choice, and its delay-line stages' branches span a third of the width; the
  tree is 42% of its 26.9 mW. The IHP fixes were not carried over, since ASAP7
  has no power target and a smaller tree was not tried against its 60 ps
  clock-pin slew and 30 ps port-register bars.
* The timing models carry each arc's late table only, so hold through them
  reads up to 13.1 ps (ASAP7) and 0.016 ns (IHP) better than the flat netlist
  at the outputs, and they carry none of the block's own derates. The
  integration notes, section Hand-off views, give the margin to keep or the flat
  timing to run.
* `make port-table` reads sign-off's SPEF and stops on a database before the
  ECO, where 557 ASAP7 clock nets behind the gates go unannotated; it has
  passed on ECO databases only (run record Release 1.2).
* ASAP7 has no current-density limits in its technology LEF, so that own check
  has nothing to judge there.
* ASAP7's ECO routing is fragile: on repair-asap7's first build the detailed
  router stopped twice (DRT-1231) on scan pins of nets that the ECO had not
  touched, after the ECO resized the `scan_en` input buffer, whose net spans
  the die. Naming such a pin in `ECO_REROUTE_PINS` only moved the stop to
  others.
* The flow's wire estimates on ASAP7 were about four times optimistic on a
  108-pin scan-enable net (80 ps of slew at global route against sign-off's
  352 ps). The flow SDC's fanout limit of 48 keeps such nets short; the
  estimates themselves are not fitted to sign-off's extraction on ASAP7 as
  they are on IHP.
* The ASAP7 cell estimate stays 43% above what the RTL needs (above).

## Using it

    make bench                       # lock, design and bench checks, both levels
    make mutants                     # error injection on the bench
    make xcheck                      # four-state check of the control outputs
    make place LEVEL=trig_asap7      # synthesis, floorplan and placement
    make early LEVEL=trig_asap7      # sign-off of constraints and taps on the placed level
    make views LEVEL=trig_asap7      # hand-off views of the signed-off level, build/LEVEL/views
    make views-check LEVEL=trig_asap7
                                     # the views timed in a wrapper against the flat netlist; the LEF
    make port-table LEVEL=trig_asap7 PORT_TABLE_RUN="..."
                                     # worst slack at every port, doc/port_slack_LEVEL.rst
    make unit-placement LEVEL=trig_ihp UNIT_PLACEMENT_RUN="..."
                                     # each unit's cells against the plan, doc/unit_placement_LEVEL.rst
    make rc-correlation LEVEL=trig_ihp [CORR_RC=flow/ihp/layer_rc.tcl]
                                     # the flow's estimates against sign-off's extraction
    make path-reads LEVEL=trig_ihp   # snapshot crossings and clock-gate enables, with their clocks
    make -j2 signoff NUM_CORES=7 SIGNOFF_CORES=7
                                     # both levels from synthesis to sign-off, own checks, views,
                                     # their check and the port tables (hours)
    make ci                          # the test command: everything CI runs

`make ci` is the project's test command; `.ci/run` installs what it needs and
calls it. It ends with a line `N passed, M failed`.

## Tools

The project needs the `signoff` command, the project's sign-off, which judges
what the flow builds against the limits in `signoff/*.limits.toml`; only its
`SIGNOFF PASS` is a sign-off. It also needs OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and
KLayout, and the ASAP7 and IHP SG13G2 kits as installed with the flow.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `clock_gate_asap7.sv` and `clock_gate_ihp.sv` wrap the kits' clock-gate cells |
| `tb/` | reference model, stimulus and the top-level testbench; the four-state bench |
| `designs/` | one design file for each level |
| `constraints/` | SDC for each kit and mode, and the flow's SDC |
| `flow/` | flow settings for each kit and the Tcl hooks: core size, pins, regions and IHP's own guides, grid, scan flops, fitted IHP parasitics, the ECO and its port balance |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | floorplan check, four-state check, scan shift, port timing and port tables, views check, parasitic correlation, unit placement table, CI steps |
| `doc/` | specification, interface, physical plan, design review, verification, integration notes and their port tables |
| `runs/` | the run table and a record of each run that decided something |
