name,figure,value
trig_asap7,bench_cycles,5671
trig_asap7,bench_latency_cycles,15
trig_asap7,bench_samples_per_cycle,16
trig_asap7,bench_workload_from_ns,704
trig_asap7,bench_workload_to_ns,4522
trig_asap7,cell_area_um2,4547.66
trig_asap7,core_area_um2,7323.13
trig_asap7,die_area_um2,8084.55
trig_asap7,excepted_endpoints,11068
trig_asap7,exceptions,13
trig_asap7,hold_slack_ns,0.002169
trig_asap7,latency_spread_cycles,0
trig_asap7,max_delays_ns,10.8
trig_asap7,period_ns,0.8
trig_asap7,power_mw,26.8353
trig_asap7,setup_slack_ns,0.032737
trig_asap7,synth_cells,28249
trig_asap7,timed_endpoints,25938
trig_asap7,wire_length_um,168534
trig_ihp,bench_cycles,3957
trig_ihp,bench_latency_cycles,15
trig_ihp,bench_samples_per_cycle,16
trig_ihp,bench_workload_from_ns,1670
trig_ihp,bench_workload_to_ns,21008
trig_ihp,cell_area_um2,620844
trig_ihp,core_area_um2,1.00222e+06
trig_ihp,die_area_um2,1.046e+06
trig_ihp,excepted_endpoints,11068
trig_ihp,exceptions,13
trig_ihp,hold_slack_ns,0.055642
trig_ihp,latency_spread_cycles,0
trig_ihp,max_delays_ns,65.333
trig_ihp,period_ns,5.333
trig_ihp,power_mw,85.8909
trig_ihp,setup_slack_ns,0.080803
trig_ihp,synth_cells,29064
trig_ihp,timed_endpoints,25940
trig_ihp,wire_length_um,2.21926e+06
