# Ongole-TRIG on IHP SG13G2: the implementation's part of the sign-off configuration
include = "signoff/trig_ihp.limits.toml"
design = "designs/trig_ihp.json"

[files]
synth = "build/trig_ihp/orfs/results/ihp-sg13g2/trig_ihp/base/1_synth.v"
odb = "build/trig_ihp/orfs/results/ihp-sg13g2/trig_ihp/base/6_final.odb"
gds = "build/trig_ihp/orfs/results/ihp-sg13g2/trig_ihp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/trig_ihp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trig_ihp.shift.sdc"]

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
