# Setup timing of the placed level in functional mode, slow corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
# The kit's layer RC, or the level's own where its config sets one
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set worst [get_property [find_timing_paths -path_delay max -scenes slow -path_group clk_core] slack]
set total 0.0
set failing 0
foreach path [find_timing_paths -path_delay max -scenes slow -path_group clk_core \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set total [expr {$total + [get_property $path slack]}]
  incr failing
}
puts [format "clk_core, slow corner: worst slack %.3f, TNS %.3f over %d failing endpoints" $worst $total $failing]

report_checks -path_delay max -scenes slow -path_group clk_core -group_path_count 20 \
  -endpoint_path_count 1 -format summary
report_checks -path_delay max -scenes slow -path_group clk_core -format full_clock_expanded
