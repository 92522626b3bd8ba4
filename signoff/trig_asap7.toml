# Ongole-TRIG on ASAP7: the implementation's part of the sign-off configuration
include = "signoff/trig_asap7.limits.toml"
design = "designs/trig_asap7.json"

[files]
synth = "build/trig_asap7/orfs/results/asap7/trig_asap7/base/1_2_yosys.v"
odb = "build/trig_asap7/orfs/results/asap7/trig_asap7/base/6_final.odb"
gds = "build/trig_asap7/orfs/results/asap7/trig_asap7/base/6_final.gds"

# Power: the workload run's window of sustained traffic, which the run prints
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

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

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement; scan_out is tied low in the RTL and scan_in drives nothing there"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "reset pins, asynchronous at the boundary, each through a two-flop synchronizer into its own domain"
