# Timing model of the signed-off level at one corner
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
set corner $::env(CORNERS)

# Escaped slashes
# Names are made plain to match the sign-off SPEF, as in the ECO.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Parasitics
sta::set_path_divider |
read_spef -corner $corner $::env(VIEWS_SPEF)
sta::set_path_divider /

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The SDC's drivers are left out, but their slews are kept: the block's first
# clock buffers are slower behind a real edge than behind an ideal one.
source $::env(VIEWS_SLEWS)

write_timing_model -scene $corner -library_name $::env(DESIGN_NICKNAME)_$corner $::env(VIEWS_LIB)
