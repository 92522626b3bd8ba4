# IHP wire parasitics for the flow's estimates, fitted to extraction

# Kit's values first
# Metal1, the top vias and the clock wire keep them.
source $::env(PLATFORM_DIR)/setRC.tcl

# Layers, fitted capacitance
set_layer_rc -layer Metal2 -resistance 4.4E-04 -capacitance 1.49E-04
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 1.75E-04
set_layer_rc -layer Metal4 -resistance 4.4E-04 -capacitance 1.96E-04
set_layer_rc -layer Metal5 -resistance 4.4E-04 -capacitance 1.93E-04
# Cuts, from the extraction rules
set_layer_rc -via Via1 -resistance 2.0E-2
set_layer_rc -via Via2 -resistance 2.0E-2
set_layer_rc -via Via3 -resistance 2.0E-2
set_layer_rc -via Via4 -resistance 2.0E-2
# Placement estimate, without layers
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 2.06E-04
