# Ongole-TRIG on ASAP7, for the flow: functional mode with scan_en left free (ps, fF)

# Clocks
create_clock -name clk_core -period 800 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {smp_out_valid smp_out_data[*] trg_valid trg_lane[*] trg_frac[*]}]
set_load 4 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
# For the flow's repair only. Its wire estimate put 80 ps of slew at the far
# pins of a 108-pin scan-enable net that sign-off's extraction read at 352 ps,
# over the 320 ps limit, so long nets are split by fanout instead.
set_max_fanout 48 [current_design]

source /opt/signoff/sdc.tcl

# Sample stream and trigger, clk_core
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_in_valid smp_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {smp_out_valid smp_out_data[*] trg_valid trg_lane[*] trg_frac[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 320 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, clk_reg
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$reg_outside -max 4500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 4500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan enable
# Left free here, so that the flow repairs hold on the shift paths too, into
# the flops of both clocks, as the shift mode times them. It takes the sample
# interface's budget on clk_core, which keeps its buffer tree shallow, and the
# register port's on clk_reg.
set_input_delay {*}$core_outside -max 320 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 4500 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
# Each clock's launch is timed into its own flops only. Across, it would be held
# to the one-period bound on crossings, which these paths failed by over a
# nanosecond once the tree was built, and the other clock's launch times them.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
# As above, the register clock's launch into the core flops
set_false_path -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_core]

# Crossings
# clk_core and clk_reg are asynchronous. Every path between them goes through a
# sync_cell or carries data that a handshake holds stable, and is bounded by the
# faster clock's period: held data then settles a cycle before the synchronized
# request that qualifies it, and a synchronizer input adds at most a cycle.
# Core to register side, bounded by the faster period
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Register side to core, bounded by the faster period
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Captured through a synchronizer or after a handshake, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Captured through a synchronizer or after a handshake, so no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Resets
# The core reset's release is a clk_core input with the sample interface's
# budget, timed at its synchronizer's first flop with a hold check, so that
# instances released at one edge leave reset at one edge.
set_input_delay {*}$core_outside -max 320 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
# Asynchronous pin into the sync_cell of clk_reg, bounded by that clock's period
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
# The register reset is synchronized on entry, so no hold check
set_false_path -hold -from [get_ports rst_reg_n]
