# Parasitic correlation, timed with one source of parasitics

# Database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CORR_ODB)
set mode $::env(CORR_MODE)
set out_dir $::env(CORR_OUT)
file mkdir $out_dir
set block [ord::get_db_block]

if {$mode eq "spef"} {
  # Sign-off's SPEF names hierarchy with '|' and keeps '/' escaped in names,
  # so the escapes are dropped here and the divider is '|' while it is read.
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
  }
  sta::set_path_divider |
  read_spef -corner slow $::env(CORR_SPEF)
  sta::set_path_divider /
}
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
set_propagated_clock [all_clocks]
# Kit's RC, then CORR_RC
# The level's LAYER_PARASITICS_FILE is not read, so a fitted setting is judged
# only through CORR_RC.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CORR_RC)] && $::env(CORR_RC) ne ""} {
  source $::env(CORR_RC)
}
# Estimate by mode
switch $mode {
  placement { estimate_parasitics -placement }
  grt {
    if {[env_var_exists_and_non_empty FASTROUTE_TCL]} { source $::env(FASTROUTE_TCL) }
    if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
  }
  spef {}
  default { error "CORR_MODE must be placement, grt or spef, not '$mode'" }
}
set scene [sta::find_scene slow]

# Endpoints
set ends [find_timing_paths -path_delay max -scenes slow -path_group clk_core \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000]
if {![llength $ends]} { error "no clk_core endpoint was timed" }
set file [open $out_dir/$mode.endpoints w]
foreach path $ends {
  puts $file "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
}
puts $file "end [llength $ends]"
close $file
utl::info FLW 950 "Correlation $mode: [llength $ends] endpoints."

# Nets
proc arrival {pin rf} {
  # Ports carry no arrival property, so their paths show them unmatched
  if {[catch {get_property $pin arrival_max_$rf} value]} { return NA }
  if {$value eq "" || abs($value) > 1e3} { return NA }
  return $value
}
set file [open $out_dir/$mode.nets w]
set count 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || ![llength $loads]} continue
  set driver [lindex $drivers 0]
  set line [list [get_full_name $net] \
              [sta::Net_wire_capacitance $net $scene max] [sta::Net_capacitance $net $scene max] \
              [get_full_name $driver] [llength $loads]]
  foreach rf {rise fall} {
    set latest NA
    foreach load $loads {
      set value [arrival $load $rf]
      if {$value ne "NA" && ($latest eq "NA" || $value > $latest)} { set latest $value }
    }
    lappend line [arrival $driver $rf] $latest
  }
  puts $file [join $line " "]
  incr count
}
puts $file "end $count"
close $file
utl::info FLW 951 "Correlation $mode: $count nets."

# Worst paths, pin by pin
if {$mode eq "spef"} {
  set file [open $out_dir/$mode.paths w]
  set limit [expr {[info exists ::env(CORR_PATHS)] ? $::env(CORR_PATHS) : 200}]
  # Path ends found before the net queries do not survive them, and the points
  # of a path do not survive a pin query, so names come first and arrivals after.
  set points {}
  foreach path [find_timing_paths -path_delay max -scenes slow -path_group clk_core \
                  -group_path_count $limit -endpoint_path_count 1] {
    lappend points [list path [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    foreach point [get_property $path points] {
      lappend points [list pin [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
  }
  foreach point $points {
    lassign $point kind name value
    if {$kind eq "path"} {
      puts $file "path $name $value"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $file "pin $name $value NA NA"
    } else {
      puts $file "pin $name $value [arrival $pin rise] [arrival $pin fall]"
    }
  }
  close $file
} elseif {[info exists ::env(CORR_PINS)] && $::env(CORR_PINS) ne ""} {
  # Sign-off's worst-path pins
  set in [open $::env(CORR_PINS)]
  set file [open $out_dir/$mode.pins w]
  while {[gets $in line] >= 0} {
    if {[lindex $line 0] ne "pin"} continue
    set pin [get_pins -quiet [lindex $line 1]]
    if {$pin eq ""} { set pin [get_ports -quiet [lindex $line 1]] }
    if {$pin eq ""} { puts $file "[lindex $line 1] NA NA"; continue }
    puts $file "[lindex $line 1] [arrival $pin rise] [arrival $pin fall]"
  }
  close $in
  close $file
}
