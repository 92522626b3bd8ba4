# After the floorplan: scan flops, then pins
source [file dirname [info script]]/scan_flops.tcl
source [file dirname [info script]]/pins.tcl
