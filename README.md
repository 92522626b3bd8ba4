# Ongole-TRIG trigger block

An oscilloscope window and slew-rate trigger. Every core clock cycle it takes a
block of 16 converter samples, finds where the signal enters or leaves an
amplitude window with hysteresis, times each crossing to 1/32 of a sample,
qualifies the crossings by edge, pulse width or transition time with holdoff,
and passes the block on with its trigger mark, 15 cycles after it arrived. One
SystemVerilog RTL is hardened twice as a flat macro: `trig_asap7` on ASAP7 at
1.25 GHz and `trig_ihp` on IHP SG13G2 at 187.5 MHz.

![trig_asap7 after routing, run pass-2](doc/layout_asap7.png)

*`trig_asap7` after routing (run pass-2), cells by unit: lanes on the west
(green), the window spine and interpolators in the middle (orange), the event
file and qualifiers to the east (purple), the sample delay line through all of
them (blue), the register port along the south edge (brown) and the mark and
output stage at the east edge (red).*

**`trig_ihp` is signed off** (`SIGNOFF PASS`, run pass-2): every check of the
sign-off command passes on its ECO database, in both modes at every corner, and
so do the project's own checks. **`trig_asap7` is not signed off.** On its ECO
database every check passes but hold at the fast corner, where three scan links
miss by up to 0.35 ps; those stand in `signoff/pending`, and the project's own
checks pass. `make signoff` builds both levels from a clean checkout to their
ECO databases and runs the sign-off, the own checks and the hand-off views.

The RTL is frozen at commit f1f56a7, which both passes used unchanged. A later
RTL change needs a reason from a report, a review or a failing test, written in
its commit.

## Targets and results

Figures come from the runs named (records in `runs/`), all from sign-off or the
project's own checks. Pass-2 used the RTL of commit f1f56a7 and the flow of
commit 27c248d, the IHP ECO that of 7c860c4 and the ASAP7 ECO that of 8c6a38b
(which adds a step that IHP does not enable); trial-2 the same RTL with the
flow of 3d70ea4. The figures are of each level's ECO database. Slack is `clk_core` at the slow corner
with uncertainty and 5% derates; hold is at the fast corner.

| target | ASAP7 | measured | IHP | measured | run |
|---|---|---|---|---|---|
| core clock, setup | 1.25 GHz | +74.4 ps | 187.5 MHz | +0.125 ns | pass-2 |
| hold, fast corner | met | -0.35 ps on 3 of 10,172 endpoints, open | met | +0.024 ns | pass-2 |
| cells (buffers and ties aside) | about 46,000 | 26,501 | about 29,000 | 27,569 | pass-2 synthesis |
| latency, input to output register | at most 18, fixed | 15 in every run | same | 15 in every run | bench |
| throughput | 16 samples a cycle | 16 | same | 16 | bench `workload` |
| utilization (first placement) | 58% | 57.1% | 58% | 58.2% | pass-2, trial-2 |
| outline | 1.2:1 | 98.5 x 82.1 um die | 1.2:1 | 1,120.3 x 933.7 um die | pass-2 |
| SLVT share | at most 32% | 23.5% | - | - | pass-2 |
| static IR drop | at most 3% | 1.09% (26.9 mW) | at most 3% | 0.134% (100.5 mW) | pass-2 |
| port registers from the mean clock | 30 ps | 9.5 ps (own check: 16 ps) | 300 ps | 0.106 ns | pass-2 |
| worst port setup slack (own check) | reported | 227 ps | reported | 1.647 ns | pass-2 |
| DRC, LVS | clean | pass, pass | clean | pass, pass | pass-2 |

The ASAP7 cell estimate is 43% above what the RTL needs with `EVENT_DEPTH` at
its largest accepted value (24). The specification, section Size, records why.

## What is closed and what is open

Closed: specification, interface and design review; RTL at full size, frozen;
the reference model and the self-checking bench (12 runs, all passing on both
levels, 100% of lines and 99.4% of branches, 28 of 30 and 20 of 20 mutants
caught, and the gate-level runs); the four-state check; constraints by mode;
`trig_ihp` from a clean build to a signed-off ECO database with its hand-off
views (`make signoff-trig_ihp`); `trig_asap7` from a clean build to an ECO
database and GDS that pass every sign-off check but three hold endpoints; the
project's own checks of scan shift, per-port slack and port-register skew,
layers and current density, passing on both levels and each seen to fail once
on a spoiled database (`doc/verification.rst`).

Open: the last three `trig_asap7` hold endpoints (0.35 ps at worst), which a
second ECO round should close. Each ECO on ASAP7 costs more than an hour,
because the detailed router re-checks the whole die in every pass
(runs/pass2.rst). ASAP7 has no current-density limits in its technology LEF, so
that own check has nothing to judge there. The ASAP7 hand-off views exist
(`make views`) but come from a database that is not signed off.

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
