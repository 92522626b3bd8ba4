# Power grid: Metal1 rails, Metal5 straps, and TopMetal1 straps as the block's pins
# TopMetal2 is the chip's, so the grid has no ring.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins

# Metal5 runs along the rails, and pdngen takes any strap, even of the same net,
# as an obstruction to a rail's via stack. So each Metal5 strap lies midway
# between a VSS and a VDD rail (VSS rails at 0 and VDD rails at 3.78 um from the
# core's south edge), at most 1.2 um wide, and is fed from TopMetal1 only. On a
# rail, or wider, a strap left the rails beside it unconnected (PDN-0178).
add_pdn_stripe -grid grid -layer Metal5 -width 1.2 -spacing 2.58 -pitch 37.8 -offset 1.29
add_pdn_stripe -grid grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6

add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid grid -layers {Metal5 TopMetal1}
