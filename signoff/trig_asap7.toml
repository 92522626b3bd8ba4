# Ongole-TRIG on ASAP7: the implementation's part of the sign-off configuration
include = "signoff/trig_asap7.limits.toml"
design = "designs/trig_asap7.json"

# The database signed off: the ECO's. The ECO reads the parasitics of a run
# with stage = final.
[vars]
stage = "eco"

[files]
synth = "build/trig_asap7/synth.v"
odb = "build/trig_asap7/$stage.odb"
gds = "build/trig_asap7/$stage.gds"

# Power: the workload run's window of sustained traffic, which the run prints
[power]
workload = "test=workload,reg_period_ns=10"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# Fed only where the chip's M8 straps, every 16 um for each net, cross
# the block's M7 pins; written by flow/common/power_feed.py --pitch 16
sources.VDD = [
    ["M7", 5.532, 4.0], ["M7", 16.332, 4.0], ["M7", 27.132, 4.0], ["M7", 37.932, 4.0],
    ["M7", 48.732, 4.0], ["M7", 59.532, 4.0], ["M7", 70.332, 4.0], ["M7", 81.132, 4.0],
    ["M7", 91.932, 4.0], ["M7", 5.532, 20.0], ["M7", 16.332, 20.0], ["M7", 27.132, 20.0],
    ["M7", 37.932, 20.0], ["M7", 48.732, 20.0], ["M7", 59.532, 20.0], ["M7", 70.332, 20.0],
    ["M7", 81.132, 20.0], ["M7", 91.932, 20.0], ["M7", 5.532, 36.0], ["M7", 16.332, 36.0],
    ["M7", 27.132, 36.0], ["M7", 37.932, 36.0], ["M7", 48.732, 36.0], ["M7", 59.532, 36.0],
    ["M7", 70.332, 36.0], ["M7", 81.132, 36.0], ["M7", 91.932, 36.0], ["M7", 5.532, 52.0],
    ["M7", 16.332, 52.0], ["M7", 27.132, 52.0], ["M7", 37.932, 52.0], ["M7", 48.732, 52.0],
    ["M7", 59.532, 52.0], ["M7", 70.332, 52.0], ["M7", 81.132, 52.0], ["M7", 91.932, 52.0],
    ["M7", 5.532, 68.0], ["M7", 16.332, 68.0], ["M7", 27.132, 68.0], ["M7", 37.932, 68.0],
    ["M7", 48.732, 68.0], ["M7", 59.532, 68.0], ["M7", 70.332, 68.0], ["M7", 81.132, 68.0],
    ["M7", 91.932, 68.0],
]
sources.VSS = [
    ["M7", 4.86, 12.0], ["M7", 15.66, 12.0], ["M7", 26.46, 12.0], ["M7", 37.26, 12.0],
    ["M7", 48.06, 12.0], ["M7", 58.86, 12.0], ["M7", 69.66, 12.0], ["M7", 80.46, 12.0],
    ["M7", 91.26, 12.0], ["M7", 4.86, 28.0], ["M7", 15.66, 28.0], ["M7", 26.46, 28.0],
    ["M7", 37.26, 28.0], ["M7", 48.06, 28.0], ["M7", 58.86, 28.0], ["M7", 69.66, 28.0],
    ["M7", 80.46, 28.0], ["M7", 91.26, 28.0], ["M7", 4.86, 44.0], ["M7", 15.66, 44.0],
    ["M7", 26.46, 44.0], ["M7", 37.26, 44.0], ["M7", 48.06, 44.0], ["M7", 58.86, 44.0],
    ["M7", 69.66, 44.0], ["M7", 80.46, 44.0], ["M7", 91.26, 44.0], ["M7", 4.86, 60.0],
    ["M7", 15.66, 60.0], ["M7", 26.46, 60.0], ["M7", 37.26, 60.0], ["M7", 48.06, 60.0],
    ["M7", 58.86, 60.0], ["M7", 69.66, 60.0], ["M7", 80.46, 60.0], ["M7", 91.26, 60.0],
    ["M7", 4.86, 76.0], ["M7", 15.66, 76.0], ["M7", 26.46, 76.0], ["M7", 37.26, 76.0],
    ["M7", 48.06, 76.0], ["M7", 58.86, 76.0], ["M7", 69.66, 76.0], ["M7", 80.46, 76.0],
    ["M7", 91.26, 76.0],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trig_asap7.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_asap7.shift.sdc"]

# Port budgets in shift mode. The functional budgets stand, and the scan ports
# get 30% of the shift period on each side.
[[timing.port]]
name = ["smp_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["smp_out_*", "trg_*"]
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# The scan enable comes from the tester on the shift clocks, like scan_in
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan ports in functional mode. scan_in reaches only scan inputs, which
# scan_en = 0 cuts off, and scan_out is the last flop of its chain; both take
# the sample interface's budgets, and chain 7 the register port's.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# The core reset's release, timed like the sample interface so that
# instances released at one clk_core edge leave reset at one edge
[[timing.port]]
name = ["rst_core_n"]
input_ns = [0.0, 0.32]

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

# Faults
# One trigger mode's mark one cycle late must fail the bench, because the
# latency is checked in every mode. The RTL is shared, so ASAP7 alone runs it.
[[fault]]
patch = "tests/cases/mark_delay.patch"
fails = "bench"
