# Ongole-TRIG trigger block

An oscilloscope window and slew-rate trigger. Every core clock cycle it takes a
block of 16 converter samples, finds where the signal enters or leaves an
amplitude window with hysteresis, times each crossing to 1/32 of a sample,
qualifies the crossings by edge, pulse width or transition time with holdoff,
and passes the block on with its trigger mark, 15 cycles after it arrived. One
SystemVerilog RTL is hardened twice as a flat macro: `trig_asap7` on ASAP7 at
1.25 GHz and `trig_ihp` on IHP SG13G2 at 187.5 MHz.

![trig_asap7 after placement, run trial-2](doc/layout_asap7.png)

*`trig_asap7` after placement (run trial-2): lanes on the west, the window
spine and interpolators in the middle, the event file and qualifiers to the
east, the register port along the south edge.*

**Not signed off.** `trig_ihp` reached GDS, a scripted ECO on the routed
database and a whole sign-off run of it that stopped before its last checks.
In that run LVS, routing, antennas, the grid, clocks, hold, crossings,
structure, equivalence and power pass, and setup misses by 0.018 ns on one
endpoint; gatesim, rtl, drc, ir, mutants and goals had not reported when it
stopped. On the database before the ECO, DRC, gatesim and IR drop passed and
the register comparison with the RTL failed on a state machine that synthesis
recoded. `signoff/pending` lists every open item. `trig_asap7` reached global
routing with no overflow; its detailed routing did not converge in the time of
this pass, and its whole sign-off has not run.

## Targets and results

Figures come from the runs named (records in `runs/`). The trial-2 run used the
RTL of commit f1f56a7 and the flow of 3d70ea4; pass-1 used the same RTL with
the flow of eebb586, and the IHP ECO that of b957f37. Slack is `clk_core` at the slow corner with uncertainty and
5% derates.

| target | ASAP7 | measured | IHP | measured | run |
|---|---|---|---|---|---|
| core clock, setup | 1.25 GHz | +124 ps at placement; +10.7 ps at global route | 187.5 MHz | -0.018 ns signed-off, routed, after ECO | trial-2, pass-1 |
| hold, fast corner | met | +10.0 ps at global route (flow estimate) | met | met after ECO (+0.021 ns in shift) | pass-1 |
| cells (buffers and ties aside) | about 46,000 | 26,389 | about 29,000 | 27,728 | trial-2 |
| latency, input to output register | at most 18, fixed | 15 in every run | same | 15 in every run | bench |
| throughput | 16 samples a cycle | 16 | same | 16 | bench `workload` |
| utilization (first placement) | 58% | 57.3% | 58% | 58.2% | trial-2 |
| outline | 1.2:1 | 98.5 x 82.1 um die | 1.2:1 | 1,120.3 x 933.7 um die | trial-2 |
| SLVT share | at most 32% | 21.8% at global route | - | - | pass-1 |
| static IR drop | at most 3% | not run | at most 3% | 0.138% (101.8 mW) | pass-1 |
| port registers from the mean clock | 30 ps | 5 ps (flow estimate) | 300 ps | 86.6 ps | pass-1 |
| DRC, LVS | clean | not run | clean | 0, pass | pass-1 |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size; the
reference model and the self-checking bench (12 runs, all passing on both
levels, 100% of lines and 99.4% of branches, 28 of 30 and 20 of 20 mutants
caught, and the gate-level runs); the four-state check; constraints by mode;
both kits through placement with timing met there; scan chains, clock trees,
routing and GDS on IHP, with DRC, LVS, crossings, structure, clocks, grid and
IR drop passing there.

Open: the last IHP setup miss and the register comparison (`signoff/pending`,
with their causes); the ECO stage needs the parasitics of a sign-off run of
the routed database, which a clean `make signoff` does not yet produce; ASAP7
detailed routing, GDS and its whole sign-off run; the project's own checks of
per-port slack, port-register skew, layers, current density and scan shift
(`make/checks.mk`), which are written but have run only in part, on IHP; the
hand-off views (LEF, Liberty, netlist, SPEF) from a signed-off database.

## Using it

    make bench                       # lock, design and bench checks, both levels
    make mutants                     # error injection on the bench
    make xcheck                      # four-state check of the control outputs
    make place LEVEL=trig_asap7      # synthesis, floorplan and placement
    make early LEVEL=trig_asap7      # sign-off of constraints and taps on the placed level
    make views LEVEL=trig_asap7      # hand-off views of the signed-off level, build/LEVEL/views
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
| `scripts/` | floorplan check, four-state check, CI steps |
| `doc/` | specification, interface, physical plan, design review |
| `runs/` | the run table and a record of each run that decided something |
