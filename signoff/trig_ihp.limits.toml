# Ongole-TRIG on IHP SG13G2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 58000                       # ceiling: twice the planned 29,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"                # TopMetal2 is left to the chip
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 5.333
uncertainty_ns = [0.05, 0.16]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.16]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.16]

# Port budgets
[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 2.1]

[[timing.port]]
name = ["smp_out_*", "trg_*"]
modes = ["func"]
output_ns = [0.0, 2.65]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["smp_out_*", "trg_*"]
load_ff = 50.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the testbench
[[goal]]
figure = "bench_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_max_latency_cycles"
max = 18

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at 58% utilization and 1.2:1, 1,120.32 x 933.66 um (specification, section Outline)
[[goal]]
figure = "die_area_um2"
max = 1046000
