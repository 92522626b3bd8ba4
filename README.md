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

**Not signed off.** The design is placed on both kits with timing met at
placement. Clock trees, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs named, on commit f1f56a7 (RTL and flow). Slack is
`clk_core` at the slow corner with uncertainty and 5% derates, at placement
with ideal clocks.

| target | ASAP7 | measured | IHP | measured | run |
|---|---|---|---|---|---|
| core clock | 1.25 GHz | +124 ps at placement | 187.5 MHz | +0.268 ns at placement | trial-2 |
| cells (buffers and ties aside) | about 46,000 | 26,389 | about 29,000 | 27,728 | trial-2 |
| latency, input to output register | at most 18, fixed | 15 in every run | same | 15 in every run | bench |
| throughput | 16 samples a cycle | 16 | same | 16 | bench `workload` |
| utilization | 58% | 57.3% | 58% | 58.2% | trial-2 |
| outline | 1.2:1 | 98.5 x 82.1 um die | 1.2:1 | 1,120.3 x 933.7 um die | trial-2 |
| SLVT share | at most 32% | 26.0% | - | - | trial-2 |
| hold, setup after routing, IR drop, DRC, LVS | all met | not yet run | all met | not yet run | - |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size; the
reference model and the self-checking bench (12 runs, all passing on both
levels, 100% of lines and 99.4% of branches, 28 of 30 and 20 of 20 mutants
caught); the four-state check; constraints by mode; both kits through
placement with timing met there; the early sign-off on both placed databases.

Open: scan chain stitching, clock trees, routing, GDS and the whole sign-off
run on both levels; the project's own checks of per-port slack, port-register
skew, current density and the scan shift; the hand-off views. `signoff/pending`
lists each miss of a sign-off run.

## Using it

    make bench                       # lock, design and bench checks, both levels
    make mutants                     # error injection on the bench
    make xcheck                      # four-state check of the control outputs
    make place LEVEL=trig_asap7      # synthesis, floorplan and placement
    make early LEVEL=trig_asap7      # sign-off of constraints and taps on the placed level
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
