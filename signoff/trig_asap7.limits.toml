# Ongole-TRIG on ASAP7: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                       # ceiling: twice the planned 27,000 (specification, section Size)

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # M8 and M9 carry the chip's power
top_supply_layer = "M7"

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.024]

# Port budgets
[[timing.port]]
name = ["smp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = ["smp_out_*", "trg_*"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Drivers and loads, every mode
[[timing.port]]
name = ["smp_out_*", "trg_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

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

# Outline at 58% utilization and 1.2:1, 98.496 x 82.080 um (specification, section Outline)
[[goal]]
figure = "die_area_um2"
max = 8085
