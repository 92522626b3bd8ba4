# Power grid: Metal1 rails and TopMetal1 straps, which are the block's pins
# TopMetal2 is the chip's, so the grid has no ring. Metal5 straps were left out:
# Metal5 runs along the rails, and with it in the grid pdngen left the rails
# within 10 um of each strap unconnected (PDN-0178, PDN-0179).

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 13.6

add_pdn_connect -grid grid -layers {Metal1 TopMetal1}
