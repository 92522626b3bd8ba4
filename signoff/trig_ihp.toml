# Ongole-TRIG on IHP SG13G2: the implementation's part of the sign-off configuration
include = "signoff/trig_ihp.limits.toml"
design = "designs/trig_ihp.json"

# The database signed off: the ECO's. The ECO reads the parasitics of a run
# with stage = final.
[vars]
stage = "eco"

[files]
synth = "build/trig_ihp/synth.v"
odb = "build/trig_ihp/$stage.odb"
gds = "build/trig_ihp/$stage.gds"

# Power: the workload run's window of sustained traffic, which the run prints
[power]
workload = "test=workload,reg_period_ns=20"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# Fed only where the chip's TopMetal2 straps, every 151.2 um for each net, cross
# the block's TopMetal1 pins; written by flow/common/power_feed.py --pitch 151.2
sources.VDD = [
    ["TopMetal1", 31.68, 37.8], ["TopMetal1", 107.28, 37.8], ["TopMetal1", 182.88, 37.8], ["TopMetal1", 258.48, 37.8],
    ["TopMetal1", 334.08, 37.8], ["TopMetal1", 409.68, 37.8], ["TopMetal1", 485.28, 37.8], ["TopMetal1", 560.88, 37.8],
    ["TopMetal1", 636.48, 37.8], ["TopMetal1", 712.08, 37.8], ["TopMetal1", 787.68, 37.8], ["TopMetal1", 863.28, 37.8],
    ["TopMetal1", 938.88, 37.8], ["TopMetal1", 1014.48, 37.8], ["TopMetal1", 1090.08, 37.8], ["TopMetal1", 31.68, 189.0],
    ["TopMetal1", 107.28, 189.0], ["TopMetal1", 182.88, 189.0], ["TopMetal1", 258.48, 189.0], ["TopMetal1", 334.08, 189.0],
    ["TopMetal1", 409.68, 189.0], ["TopMetal1", 485.28, 189.0], ["TopMetal1", 560.88, 189.0], ["TopMetal1", 636.48, 189.0],
    ["TopMetal1", 712.08, 189.0], ["TopMetal1", 787.68, 189.0], ["TopMetal1", 863.28, 189.0], ["TopMetal1", 938.88, 189.0],
    ["TopMetal1", 1014.48, 189.0], ["TopMetal1", 1090.08, 189.0], ["TopMetal1", 31.68, 340.2], ["TopMetal1", 107.28, 340.2],
    ["TopMetal1", 182.88, 340.2], ["TopMetal1", 258.48, 340.2], ["TopMetal1", 334.08, 340.2], ["TopMetal1", 409.68, 340.2],
    ["TopMetal1", 485.28, 340.2], ["TopMetal1", 560.88, 340.2], ["TopMetal1", 636.48, 340.2], ["TopMetal1", 712.08, 340.2],
    ["TopMetal1", 787.68, 340.2], ["TopMetal1", 863.28, 340.2], ["TopMetal1", 938.88, 340.2], ["TopMetal1", 1014.48, 340.2],
    ["TopMetal1", 1090.08, 340.2], ["TopMetal1", 31.68, 491.4], ["TopMetal1", 107.28, 491.4], ["TopMetal1", 182.88, 491.4],
    ["TopMetal1", 258.48, 491.4], ["TopMetal1", 334.08, 491.4], ["TopMetal1", 409.68, 491.4], ["TopMetal1", 485.28, 491.4],
    ["TopMetal1", 560.88, 491.4], ["TopMetal1", 636.48, 491.4], ["TopMetal1", 712.08, 491.4], ["TopMetal1", 787.68, 491.4],
    ["TopMetal1", 863.28, 491.4], ["TopMetal1", 938.88, 491.4], ["TopMetal1", 1014.48, 491.4], ["TopMetal1", 1090.08, 491.4],
    ["TopMetal1", 31.68, 642.6], ["TopMetal1", 107.28, 642.6], ["TopMetal1", 182.88, 642.6], ["TopMetal1", 258.48, 642.6],
    ["TopMetal1", 334.08, 642.6], ["TopMetal1", 409.68, 642.6], ["TopMetal1", 485.28, 642.6], ["TopMetal1", 560.88, 642.6],
    ["TopMetal1", 636.48, 642.6], ["TopMetal1", 712.08, 642.6], ["TopMetal1", 787.68, 642.6], ["TopMetal1", 863.28, 642.6],
    ["TopMetal1", 938.88, 642.6], ["TopMetal1", 1014.48, 642.6], ["TopMetal1", 1090.08, 642.6], ["TopMetal1", 31.68, 793.8],
    ["TopMetal1", 107.28, 793.8], ["TopMetal1", 182.88, 793.8], ["TopMetal1", 258.48, 793.8], ["TopMetal1", 334.08, 793.8],
    ["TopMetal1", 409.68, 793.8], ["TopMetal1", 485.28, 793.8], ["TopMetal1", 560.88, 793.8], ["TopMetal1", 636.48, 793.8],
    ["TopMetal1", 712.08, 793.8], ["TopMetal1", 787.68, 793.8], ["TopMetal1", 863.28, 793.8], ["TopMetal1", 938.88, 793.8],
    ["TopMetal1", 1014.48, 793.8], ["TopMetal1", 1090.08, 793.8],
]
sources.VSS = [
    ["TopMetal1", 23.68, 113.4], ["TopMetal1", 99.28, 113.4], ["TopMetal1", 174.88, 113.4], ["TopMetal1", 250.48, 113.4],
    ["TopMetal1", 326.08, 113.4], ["TopMetal1", 401.68, 113.4], ["TopMetal1", 477.28, 113.4], ["TopMetal1", 552.88, 113.4],
    ["TopMetal1", 628.48, 113.4], ["TopMetal1", 704.08, 113.4], ["TopMetal1", 779.68, 113.4], ["TopMetal1", 855.28, 113.4],
    ["TopMetal1", 930.88, 113.4], ["TopMetal1", 1006.48, 113.4], ["TopMetal1", 1082.08, 113.4], ["TopMetal1", 23.68, 264.6],
    ["TopMetal1", 99.28, 264.6], ["TopMetal1", 174.88, 264.6], ["TopMetal1", 250.48, 264.6], ["TopMetal1", 326.08, 264.6],
    ["TopMetal1", 401.68, 264.6], ["TopMetal1", 477.28, 264.6], ["TopMetal1", 552.88, 264.6], ["TopMetal1", 628.48, 264.6],
    ["TopMetal1", 704.08, 264.6], ["TopMetal1", 779.68, 264.6], ["TopMetal1", 855.28, 264.6], ["TopMetal1", 930.88, 264.6],
    ["TopMetal1", 1006.48, 264.6], ["TopMetal1", 1082.08, 264.6], ["TopMetal1", 23.68, 415.8], ["TopMetal1", 99.28, 415.8],
    ["TopMetal1", 174.88, 415.8], ["TopMetal1", 250.48, 415.8], ["TopMetal1", 326.08, 415.8], ["TopMetal1", 401.68, 415.8],
    ["TopMetal1", 477.28, 415.8], ["TopMetal1", 552.88, 415.8], ["TopMetal1", 628.48, 415.8], ["TopMetal1", 704.08, 415.8],
    ["TopMetal1", 779.68, 415.8], ["TopMetal1", 855.28, 415.8], ["TopMetal1", 930.88, 415.8], ["TopMetal1", 1006.48, 415.8],
    ["TopMetal1", 1082.08, 415.8], ["TopMetal1", 23.68, 567.0], ["TopMetal1", 99.28, 567.0], ["TopMetal1", 174.88, 567.0],
    ["TopMetal1", 250.48, 567.0], ["TopMetal1", 326.08, 567.0], ["TopMetal1", 401.68, 567.0], ["TopMetal1", 477.28, 567.0],
    ["TopMetal1", 552.88, 567.0], ["TopMetal1", 628.48, 567.0], ["TopMetal1", 704.08, 567.0], ["TopMetal1", 779.68, 567.0],
    ["TopMetal1", 855.28, 567.0], ["TopMetal1", 930.88, 567.0], ["TopMetal1", 1006.48, 567.0], ["TopMetal1", 1082.08, 567.0],
    ["TopMetal1", 23.68, 718.2], ["TopMetal1", 99.28, 718.2], ["TopMetal1", 174.88, 718.2], ["TopMetal1", 250.48, 718.2],
    ["TopMetal1", 326.08, 718.2], ["TopMetal1", 401.68, 718.2], ["TopMetal1", 477.28, 718.2], ["TopMetal1", 552.88, 718.2],
    ["TopMetal1", 628.48, 718.2], ["TopMetal1", 704.08, 718.2], ["TopMetal1", 779.68, 718.2], ["TopMetal1", 855.28, 718.2],
    ["TopMetal1", 930.88, 718.2], ["TopMetal1", 1006.48, 718.2], ["TopMetal1", 1082.08, 718.2], ["TopMetal1", 23.68, 869.4],
    ["TopMetal1", 99.28, 869.4], ["TopMetal1", 174.88, 869.4], ["TopMetal1", 250.48, 869.4], ["TopMetal1", 326.08, 869.4],
    ["TopMetal1", 401.68, 869.4], ["TopMetal1", 477.28, 869.4], ["TopMetal1", 552.88, 869.4], ["TopMetal1", 628.48, 869.4],
    ["TopMetal1", 704.08, 869.4], ["TopMetal1", 779.68, 869.4], ["TopMetal1", 855.28, 869.4], ["TopMetal1", 930.88, 869.4],
    ["TopMetal1", 1006.48, 869.4], ["TopMetal1", 1082.08, 869.4],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trig_ihp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_ihp.shift.sdc"]

# Port budgets in shift mode. The functional budgets stand, and the scan ports
# get 30% of the shift period on each side.
[[timing.port]]
name = ["smp_in_*"]
modes = ["shift"]
input_ns = [0.0, 2.1]

[[timing.port]]
name = ["smp_out_*", "trg_*"]
modes = ["shift"]
output_ns = [0.0, 2.65]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]

# The scan enable comes from the tester on the shift clocks, like scan_in
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Scan ports in functional mode. scan_in reaches only scan inputs, which
# scan_en = 0 cuts off, and scan_out is the last flop of its chain; both take
# the sample interface's budgets, and chain 7 the register port's.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.65]

# The core reset's release, timed like the sample interface so that
# instances released at one clk_core edge leave reset at one edge
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 2.1]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL and scan_in drives nothing there"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func"]
reason = "register reset pin, asynchronous at the boundary, through a two-flop synchronizer into the clk_reg domain"

# Shift mode leaves scan_en free, so the register reset reaches the same
# synchronizer's first stage through the scan flop's functional input.
[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.stage_first"]
modes = ["shift"]
reason = "register reset pin in shift mode, with scan_en free: it reaches its two-flop synchronizer as in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.load_req", "u_register_port.snap_req", "u_register_port.flush_req", "u_core_control.load_ack", "u_core_control.snap_ack", "u_core_control.flush_ack", "u_core_control.core_running", "u_core_control.core_ready"]
reason = "the load, snapshot and flush handshakes and the core's running and ready flags, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.set_*"]
reason = "shadow settings, which the port holds from a load request until its answer; each stage's copy loads when the marker that the synchronized request started reaches it. A register reset can change them as a copy loads, but the flush then abandons that marker, and the load after the reset copies every stage again"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.event_index"]
reason = "event log index, held while the snapshot request is up; read at the edge that the synchronized request enables. A register reset can change it as a snapshot is taken, but it also abandons that read, and the next read takes a new snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.snap_status", "u_core_control.snap_overrun", "u_core_control.snap_marks", "u_core_control.snap_entry"]
reason = "status snapshot, held by the core from its answer until the next request; captured into reg_rdata at the edge where the synchronized answer is seen"

# Structure
[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register field is 24 bits (WIDTH_MIN and WIDTH_MAX), so write data bits 31 to 24 are never stored"
