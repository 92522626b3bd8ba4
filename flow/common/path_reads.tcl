# Paths that the floorplan moves, read with sign-off's extraction
#
# Times READ_ODB in functional mode at the slow corner with the slow SPEF
# READ_SPEF and reports, each with its launch and capture clock paths:
#   - the worst path into the status snapshot from the register side
#     (event_index to snap_entry, a crossing bounded by its max delay);
#   - the worst path from the status snapshot to the register side;
#   - the worst path into an event-file entry's clock-gate enable.
# A report that finds no path fails.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(READ_ODB)
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}
sta::set_path_divider |
read_spef -corner slow $::env(READ_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(READ_SDC)
set_propagated_clock [all_clocks]

set snapshot [get_cells -quiet {u_core_control/snap_status* u_core_control/snap_overrun*
                                u_core_control/snap_marks* u_core_control/snap_entry*}]
set register_side [get_clocks clk_reg]
set gates [get_pins -quiet u_event_file/g_entry*.u_gate/u_cell/GATE]
if {![llength $snapshot]} { error "path reads: no status snapshot register" }
foreach {label from to} [list "register side to status snapshot" $register_side $snapshot \
                              "status snapshot to register side" $snapshot $register_side] {
  set paths [find_timing_paths -path_delay max -scenes slow -from $from -to $to]
  if {![llength $paths]} { error "path reads: no path for '$label'" }
  puts "PATH READ $label: slack [format %.3f [get_property [lindex $paths 0] slack]]"
  report_checks -path_delay max -scenes slow -from $from -to $to -format full_clock_expanded
}
if {![llength $gates]} { error "path reads: no event-file clock gate" }
set paths [find_timing_paths -path_delay max -scenes slow -to $gates]
if {![llength $paths]} { error "path reads: no path to an event-file clock gate" }
puts "PATH READ event-file clock-gate enable: slack [format %.3f [get_property [lindex $paths 0] slack]]"
report_checks -path_delay max -scenes slow -to $gates -format full_clock_expanded
