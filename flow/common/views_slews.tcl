# Slew at each input pin behind the specification's drivers, at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set corner $::env(CORNERS)

# Escaped slashes
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

sta::set_path_divider |
read_spef -corner $corner $::env(VIEWS_SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(VIEWS_FULL_SDC)
set_propagated_clock [all_clocks]

# One set_input_transition a port, for the model's session
set ns [expr {[sta::time_ui_sta 1.0] * 1e9}]
set out [open $::env(VIEWS_SLEWS) w]
foreach port [lsort -dictionary [lmap input [all_inputs] { get_name $input }]] {
  foreach edge {rise fall} {
    set slew [get_property [get_ports $port] slew_max_$edge]
    puts $out [format "set_input_transition -%s %.6f \[get_ports {%s}\]" $edge $slew $port]
  }
}
close $out
