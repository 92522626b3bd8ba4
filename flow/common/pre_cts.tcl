# Clock wires for the tree builder, on the layer that the tree is routed on
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
