# Placement picture of a level: DEF from the database, drawn by KLayout
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(IMAGE_ODB)
set def [file rootname $::env(IMAGE_PNG)].def
write_def $def
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]]
exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py $def $::env(IMAGE_PNG) {*}$lefs >@ stdout 2>@ stderr
