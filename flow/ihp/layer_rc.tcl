# Wire parasitics that the flow estimates with on IHP (LAYER_PARASITICS_FILE)
#
# Set from a measurement: the routed guided level of run pass-3 (commit
# 185e36b) timed with sign-off's own extraction against the flow's estimates
# of the same netlist (flow/common/rc_correlation.tcl, scripts/rc_correlation.py;
# run record "Release 1.1", section Estimate against extraction).
#
# The kit's values (the platform's setRC.tcl) put the capacitance of long nets
# too low, most on Metal5 (0.086 fF/um against about 0.19 fF/um extracted), so
# that a weak gate driving a 450 um net read 0.82 ns at global route and 1.27 ns
# extracted. Over sign-off's 784 endpoints within 1 ns of failing, global-route
# slack was a median 0.26 ns and at worst 0.95 ns better than extracted.
#
# Capacitance per layer: a least-squares fit of each routed net's extracted
# wire capacitance to its routed length on each layer (26,385 nets). Resistance
# per layer and per cut: the extraction rules' own (0.44 ohm/um on Metal2 to
# Metal5, 20 ohm a cut), where the kit had up to 2.5 ohm/um and 2 ohm. With
# them the global-route estimate's long-net wire delay is within 3 ps (median)
# of the extracted one, and over the same 784 endpoints slack is a median
# 0.067 ns, at the 95th percentile 0.200 ns and at worst 0.351 ns better than
# extracted: the flow's setup margin of 0.2 ns covers the 95th percentile.
#
# Placement has no layers: its one signal wire value keeps the kit's
# resistance, and its capacitance is raised by 1.19, the ratio of extracted to
# estimated wire capacitance over the nets of 100 um and more.

source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.49E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.75E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.96E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 1.93E-04
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.06E-04
