# After the tree: constraints against the built tree, then repair
# The port delays count from the mean clock arrival at the registers, which the
# SDC finds only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup and hold, both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
