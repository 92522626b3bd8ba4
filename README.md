# Ongole-TRIG trigger block

An oscilloscope window and slew-rate trigger. Every core clock cycle it takes a
block of 16 converter samples, finds where the signal enters or leaves an
amplitude window with hysteresis, times each crossing to 1/32 of a sample,
qualifies the crossings by edge, pulse width or transition time with holdoff,
and passes the block on with its trigger mark, 15 cycles after it arrived. One
SystemVerilog RTL is hardened twice as a flat macro: `trig_asap7` on ASAP7 at
1.25 GHz and `trig_ihp` on IHP SG13G2 at 187.5 MHz.

![trig_asap7 of release 1.1](doc/layout_asap7.png)

*`trig_asap7` as signed off for release 1.1 (the same layout as release 1.0),
cells by unit: lanes on the west (green), the window spine and interpolators in
the middle (orange), the event file and qualifiers to the east (purple), the
sample delay line through all of them (blue), the register port along the south
edge (brown) and the mark and output stage at the east edge (red).*

![trig_ihp of release 1.1](doc/layout_ihp.png)

*`trig_ihp` as signed off for release 1.1, in the same colours: placed by the
physical plan's columns, with the event file in entry tiles east of the spine
and the mark and output stage at the east edge.*

## Towards release 1.2

Release 1.2 is not made yet. What has landed since release 1.1 (run record
Release 1.2):

* `trig_ihp` draws 86.3 mW on the workload, against 115.4 mW in release 1.1
  and 100.9 mW in release 1.0, with the same activity and the plan's columns
  kept (run record-ihp-1.2: the flow of commit 3c2afd6, signed off at commit
  527f960 with `SIGNOFF PASS`, setup +0.100 ns, hold +0.062 ns, and the
  project's own checks, port table and views check passing). The split of
  both releases' power showed the clock tree as the cause: the tree builder's
  own choice of `sg13g2_buf_16` for every clock buffer, about 400 dummy loads,
  and delay-line stages whose registers had drifted out of their columns.
  The tree is now built of `sg13g2_buf_8` without dummy loads (clock tree
  28.6 mW, was 57.3 mW), and every delay-line and output register is held in
  its column and lane band. At global route the tree itself put the port
  registers within 0.036 ns of the mean clock arrival, and the ECO's port
  balance is a fallback with thresholds of 0.05 ns either way; on
  record-ihp-1.2 it moved two mark registers that extraction read 0.05 ns
  late, and the port check read every port register within 0.045 ns.
* Mode `shift` times `scan_en`: it is no longer held at 1, and takes the scan
  ports' input delay on both shift clocks, so shifting, a capture at the shift
  clock and `scan_en`'s tree to every scan flop and clock gate are timed. On
  record-ihp-1.2 it reads 23.165 ns of setup slack and 0.209 ns of hold. Both
  kits' flow SDCs now time `scan_en` into the `clk_reg` flops too, so hold
  repair covers them (ASAP7 from commit d52509f).
* The flow scripts open with one line, and their derivations are in the
  physical plan.

Still to do for release 1.2: `trig_asap7` is to be re-recorded, since its flow
SDC and both levels' shift-mode figures moved. Its record run, built from the
same tree as d52509f, was still in its ECO when this landed. Sign-off's
timing checks alone on its database before the ECO passed, with +45.1 ps of
setup and +2.7 ps of hold (release 1.1: +47.4 ps, +2.8 ps); its full sign-off
is open. Then one clean
`make -j2 signoff NUM_CORES=7 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`. Until
then the figures below are release 1.1's unless a row names another run. CI
passed at commit 0e3c156.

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

The figures on this page are from run release-1.1 at commit a071279; the
commits after it change only documents.

## Release 1.0

**Release 1.0 is commit b22f7dd, tagged `v1.0`.** One `make -j2 signoff
NUM_CORES=7 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release` in a fresh clone of that
commit, from an empty build, gave `SIGNOFF PASS` with the release bars on both
levels (run release-1.0, record `runs/release.rst`). A later commit added a
test to the bench (every block-stamp bit of the event file read at both
values) for a mutant that the release's IHP sign-off left alive (commit
ebe0170).

## Targets and results

Every figure is from run release-1.1 at commit a071279 (sign-off or the
project's own checks, on each level's signed-off ECO database); the ASAP7
figures repeat release 1.0 and the IHP figures run record-ihp-1.1c. Slack is
`clk_core` at the slow corner with uncertainty and 5% derates, and hold is at
the fast corner. `signoff/pending` is empty.

| target | ASAP7 | measured | IHP | measured |
|---|---|---|---|---|
| core clock, setup | 1.25 GHz | +47.4 ps | 187.5 MHz | +0.113 ns |
| hold, fast corner | met | +2.8 ps | met | +0.059 ns |
| cells (buffers and ties aside) | about 46,000 | 26,501 (synthesis) | about 29,000 | 27,569 (synthesis) |
| latency, input to output register | at most 18, fixed | 15 in every run and mode | same | 15 in every run and mode |
| throughput | 16 samples a cycle | 16 (bench `workload`) | same | 16 |
| utilization (first placement) | 58% | 57.1% | 58% | 58.3% |
| outline, die area | 1.2:1, at most 8,085 um2 | 98.5 x 82.1 um, 8,084.6 um2 | 1.2:1, at most 1,046,000 um2 | 1,120.3 x 933.7 um, 1,045,997 um2 |
| SLVT share | at most 32% | 24.5% | - | - |
| static IR drop | at most 3% | 1.15% (26.9 mW) | at most 3% | 0.128% (115.4 mW) |
| power, workload, one instance | none given | 26.9 mW, clock tree 11.3 mW (42%) | at most 100.9 mW (release 1.0's) | 115.4 mW, clock tree 57.3 mW (50%); run record-ihp-1.2: 86.3 mW, clock tree 28.6 mW (33%) |
| port registers from the mean clock (sign-off) | 30 ps | 18.3 ps | 300 ps | 0.092 ns |
| port registers from the mean clock (own check, sample and mark ports) | 30 ps | 8 ps | 0.107 ns (the project's) | 0.054 ns |
| worst slack at a sample, mark or register port | reported | setup 226.1 ps, hold 7.2 ps | reported | setup 1.384 ns, hold 0.070 ns |
| DRC, LVS | clean | pass, pass | clean | pass, pass |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.
The slack at every port is tabled in the integration notes, section Port
timing.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size, frozen;
the reference model and the self-checking bench (12 runs, every trigger mode
with and without the slope rule and holdoff, age and overrun-count saturation,
resets at every phase of a transfer, all passing on both levels; 100% of lines
and branches; 28 of 30 and 20 of 20 mutants caught on each level, the two
survivors shown equivalent, where release 1.0's IHP run caught 27 of 30 before
the stamp test was added; the gate-level runs); the four-state check;
constraints by mode; both levels from a clean build to a signed-off ECO
database, `trig_ihp` placed by the physical plan's columns; the hand-off views,
checked in a wrapper against the flat netlist; the per-port slack tables; the
project's own checks of scan shift, port timing and port-register skew (with
every net annotated), layers and current density, each seen to fail once on a
spoiled input (`doc/verification.rst`).

Open:

* Release 1.2 is not made: `trig_asap7` is to be re-recorded with its new
  flow SDC, and the release run is to follow (above).
* The port balance can only delay, and on record-ihp-1.2 it still acted once:
  two mark registers that extraction put 0.05 ns late were moved one level up
  their branch and delayed back with one `sg13g2_buf_1`.
* The project's port check holds the registers of the sample and mark ports
  only; sign-off's skew check counts every register on a port path, in
  `func` up to 0.098 ns from the mean on record-ihp-1.2 (an event-file
  register; 0.092 ns in release 1.1), within its 0.3 ns. Since `scan_en` is
  timed in `shift`, every register is on a port path there, and its figure
  is 0.174 ns against that mode's 0.8 ns.
* The fitted IHP parasitics still leave the global-route estimate up to
  0.351 ns optimistic on single paths, above the 0.2 ns setup margin, and the
  placement estimate up to 1.46 ns; the ECO, which reads sign-off's own
  extraction, closes such a path.
* On IHP an event-file clock gate is still clocked about 0.8 ns before the
  flops that launch its enable, because the tree builder balances the gated
  flops below it; this is the largest term of those paths.
* The guided IHP level keeps 35% more wire than release 1.0 (2.24 against
  1.66 m), most of it in the cross-lane logic's nets, which reach across lane
  bands that span the whole height. On record-ihp-1.2 the register port lies
  from 0.30 to 0.68 of the width, east of the plan's 0 to 0.45, and the event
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
* ASAP7 detailed routing takes about two hours on 7 threads, so an ASAP7 ECO
  that reroutes costs more than an hour.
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
