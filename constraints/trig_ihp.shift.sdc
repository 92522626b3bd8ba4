# Ongole-TRIG on IHP SG13G2, scan shift mode (ns, pF)

# Clocks
create_clock -name clk_core -period 40 [get_ports clk_core]
create_clock -name clk_reg -period 40 [get_ports clk_reg]
set_clock_uncertainty -setup 0.16 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [get_ports {smp_out_valid smp_out_data[*] trg_valid trg_lane[*] trg_frac[*]}]
set_load 0.02 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# Sample stream and trigger, clk_core
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_in_valid smp_in_data[*]}]
set core_outputs [get_ports {smp_out_valid smp_out_data[*] trg_valid trg_lane[*] trg_frac[*]}]
set_input_delay {*}$core_outside -max 2.1 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2.65 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Register port, clk_reg
set reg_outside [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 9 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 9 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Scan chains
# Chains 0 to 6 shift on clk_core and chain 7 on clk_reg. Their ports get 30% of
# the shift period on each side.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 12 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max 12 $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs
set_input_delay {*}$reg_outside -max 12 [get_ports scan_in[7]]
set_input_delay {*}$reg_outside -min 0 [get_ports scan_in[7]]
set_output_delay {*}$reg_outside -max 12 [get_ports scan_out[7]]
set_output_delay {*}$reg_outside -min 0 [get_ports scan_out[7]]

# Scan enable
# The tester drives scan_en from a register on the shift clocks, as it does
# scan_in, so it takes the scan ports' 30% of the shift period. It is left free
# here, so that its tree to every scan flop and clock gate, and the last shift
# before a capture, are timed on both clocks.
set_input_delay {*}$core_outside -max 12 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 12 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
# Each clock's launch into the other clock's flops is a crossing, bounded below
# by the shift period like every other.

# Crossings
# clk_core and clk_reg are asynchronous. Every path between them goes through a
# sync_cell or carries data that a handshake holds stable, and is bounded by the
# faster clock's period: held data then settles a cycle before the synchronized
# request that qualifies it, and a synchronizer input adds at most a cycle.
# Core to register side, bounded by the faster period
set_max_delay -ignore_clock_latency 40 -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Register side to core, bounded by the faster period
set_max_delay -ignore_clock_latency 40 -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Captured through a synchronizer or after a handshake, so no hold check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Captured through a synchronizer or after a handshake, so no hold check
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Resets
# The core reset's release is a clk_core input with the sample interface's
# budget, timed at its synchronizer's first flop with a hold check, so that
# instances released at one edge leave reset at one edge.
set_input_delay {*}$core_outside -max 2.1 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg_outside 0 [get_ports rst_reg_n]
# Asynchronous pin into the sync_cell of clk_reg, bounded by that clock's period
set_max_delay -ignore_clock_latency 40 -from [get_ports rst_reg_n]
# The register reset is synchronized on entry, so no hold check
set_false_path -hold -from [get_ports rst_reg_n]
