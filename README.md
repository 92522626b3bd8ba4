# Ongole-TRIG trigger block

An oscilloscope window and slew-rate trigger. Every core clock cycle it takes a
block of 16 converter samples, finds where the signal enters or leaves an
amplitude window with hysteresis, times each crossing to 1/32 of a sample,
qualifies the crossings by edge, pulse width or transition time with holdoff,
and passes the block on with its trigger mark, 15 cycles after it arrived. One
SystemVerilog RTL is hardened twice as a flat macro: `trig_asap7` on ASAP7 at
1.25 GHz and `trig_ihp` on IHP SG13G2 at 187.5 MHz.

![trig_asap7 signed off, run pass-3](doc/layout_asap7.png)

*`trig_asap7` as signed off (run pass-3), cells by unit: lanes on the west
(green), the window spine and interpolators in the middle (orange), the event
file and qualifiers to the east (purple), the sample delay line through all of
them (blue), the register port along the south edge (brown) and the mark and
output stage at the east edge (red).*

**Both levels are signed off** (`SIGNOFF PASS`, run pass-3), each from a clean
build in a fresh clone: `trig_asap7` by `make -j2 signoff` at commit 185e36b
and `trig_ihp` by `make signoff-trig_ihp` at commit 29a8402. The two commits
differ only in the IHP placement setting and in documents, and every stage hash
of both levels is the same at commit aa2bd9b and later, so `make signoff` there
rebuilds the same databases. A single `make -j2 signoff` of both levels from
an empty build at commit aa2bd9b then gave `SIGNOFF PASS` on both, with the own
checks passing and every recorded figure the same. The project's own
checks pass on both signed-off databases, and `make signoff` writes the hand-off
views of each level.

The RTL is frozen at commit f1f56a7, which every pass used unchanged. A later
RTL change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and results

Figures come from the runs named (records in `runs/`), all from sign-off or the
project's own checks, on each level's signed-off ECO database. Slack is
`clk_core` at the slow corner with uncertainty and 5% derates; hold is at the
fast corner. `signoff/pending` is empty.

| target | ASAP7 | measured | IHP | measured | run |
|---|---|---|---|---|---|
| core clock, setup | 1.25 GHz | +47.4 ps | 187.5 MHz | +0.125 ns | pass-3 |
| hold, fast corner | met | +2.8 ps | met | +0.026 ns | pass-3 |
| cells (buffers and ties aside) | about 46,000 | 26,501 | about 29,000 | 27,569 | pass-3 synthesis |
| latency, input to output register | at most 18, fixed | 15 in every run | same | 15 in every run | bench |
| throughput | 16 samples a cycle | 16 | same | 16 | bench `workload` |
| utilization (first placement) | 58% | 57.1% | 58% | 57.5% | pass-3 |
| outline, die area | 1.2:1, at most 8,085 um2 | 98.5 x 82.1 um, 8,084.6 um2 | 1.2:1, at most 1,046,000 um2 | 1,120.3 x 933.7 um, 1,045,997 um2 | pass-3 |
| SLVT share | at most 32% | 24.5% | - | - | pass-3 |
| static IR drop | at most 3% | 1.15% (26.9 mW) | at most 3% | 0.131% (100.9 mW) | pass-3 |
| port registers from the mean clock | 30 ps | 18.3 ps (own check: 17 ps) | 300 ps | 0.094 ns (own check: 0.102 ns) | pass-3 |
| worst port setup slack (own check) | reported | 214 ps | reported | 1.452 ns | pass-3 |
| DRC, LVS | clean | pass, pass | clean | pass, pass | pass-3 |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size, frozen;
the reference model and the self-checking bench (12 runs, all passing on both
levels, 100% of lines and 99.4% of branches, 28 of 30 and 20 of 20 mutants
caught, and the gate-level runs); the four-state check; constraints by mode;
both levels from a clean build to a signed-off ECO database, with hand-off
views; the project's own checks of scan shift, per-port slack and port-register
skew, layers and current density, passing on both levels and each seen to fail
once on a spoiled database (`doc/verification.rst`).

Open: IHP places without the plan's region guides. With the guides held through
global placement it kept the planned columns but missed setup by 0.89 ns once
routed, so the unguided placement, which signs off, is kept (run record pass-3, and
the physical plan, section Regions). ASAP7 has no current-density limits in its technology LEF,
so that own check has nothing to judge there.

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
| `flow/` | flow settings for each kit and the Tcl hooks: core size, pins, regions, grid, scan flops |
| `signoff/` | sign-off configurations and the locked limits |
| `scripts/` | floorplan check, four-state check, scan shift, port timing and port tables, views check, CI steps |
| `doc/` | specification, interface, physical plan, design review, verification, integration notes and their port tables |
| `runs/` | the run table and a record of each run that decided something |
