# Timing ECO on the routed level, against the sign-off parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)

# Escaped slashes
# The tree builder escapes the slashes in names under a kept module, and the
# sign-off SPEF writes them plain. Names are made plain to match it, as sign-off
# does with the layout it reads.
foreach object [concat [[ord::get_db_block] getInsts] [[ord::get_db_block] getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} { $object rename $plain }
}

# Parasitics, one SPEF a corner
# The sign-off SPEF divides names with '|', so the divider is switched for the
# read only.
sta::set_path_divider |
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
sta::set_path_divider /

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# The kit's layer RC, or the level's own where its config sets one
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc report_slack {label} {
  puts "ECO $label"
  foreach corner {slow fast} {
    set line [format "  %-4s" $corner]
    foreach {check delay} {setup max hold min} {
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
        incr failing
      }
      append line [format "  %s WNS %.4f TNS %.4f (%d)" $check $worst $total $failing]
    }
    puts $line
  }
}
report_slack "before repair"

# Cells and connections before the edits
set block [ord::get_db_block]
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { concat [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set connections [$net getName] [net_pins $net]
}

# Repair
# The nets that the repair changes are estimated from placement, and every other
# net keeps its SPEF. Setup is repaired by sizing and pin swaps only: the
# incremental global routes of this database reach only some pins of a net, and
# rebuffering stopped on them (RSZ-0074).
source $::env(FASTROUTE_TCL)
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} { source $::env(PRE_GLOBAL_ROUTE_TCL) }
remove_fillers
global_route -start_incremental
est::set_parasitics_src placement

# Port registers balanced to the mean clock arrival, where the level asks
if {[env_var_exists_and_non_empty PORT_REGISTER_SKEW]} {
  source [file join $::env(FLOW_ROOT) flow common port_balance.tcl]
}

# Weak drivers on failing paths
# A gate that has no larger size and drives a long wire is beyond sizing. Where
# the level sets ECO_DRIVER_BUFFER (a slew in ns and a buffer cell), each driver
# on a failing slow-corner setup path whose output slew is above that slew gets
# the buffer beside it, driving all its loads.
if {[env_var_exists_and_non_empty ECO_DRIVER_BUFFER]} {
  lassign $::env(ECO_DRIVER_BUFFER) slew_limit buffer_cell
  set microns [$block getDbUnitsPerMicron]
  set buffered [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set slew [get_property $pin slew_max]
      if {$slew <= $slew_limit} continue
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if {[dict exists $buffered $net_name]} continue
      set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$driver getLocation] x y
      # Named here: left to the tool, the name made it crash on this database
      set index [dict size $buffered]
      insert_buffer -buffer_cell $buffer_cell -net $net -buffer_name eco_driver_buffer_$index \
        -net_name eco_driver_net_$index \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]]
      dict set buffered $net_name 1
      puts [format "ECO: %s buffered by %s, slew %.3f ns" [get_full_name $pin] $buffer_cell $slew]
    }
  }
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
report_slack "after repair, routed nets from the SPEF"

# Legalize only new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells new or resized"
foreach inst $changed { puts "  [$inst getName] [[$inst getMaster] getName]" }
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Wires of the nets whose pins changed or moved
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}

# Nets of the changed cells' neighbours
# On ASAP7 the router lost the access point of an untouched pin beside a
# resized cell (DRT-1231) and stopped, so the signal nets of every cell within
# the halo are rerouted too. Clock nets keep their wires, to leave the tree as
# it was timed.
set halo_um [expr {[info exists ::env(ECO_NEIGHBOUR_HALO)] ? $::env(ECO_NEIGHBOUR_HALO) : 0}]
set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
if {$halo > 0} {
  set areas [lmap inst $changed {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }]
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        dict set touched [$net getName] $net
      }
      break
    }
  }
  puts "ECO: $neighbours cells within $halo_um um of a changed cell"
}

# Nets named by a pin
# The router gives access points only to pins whose nets it routes, so a net
# that it rips up later in the run stops it (DRT-1231). Such nets are named
# in ECO_REROUTE_PINS and rerouted from the start.
foreach pin [expr {[info exists ::env(ECO_REROUTE_PINS)] ? $::env(ECO_REROUTE_PINS) : ""}] {
  set slash [string last / $pin]
  set name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { utl::error FLW 940 "ECO_REROUTE_PINS: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 941 "ECO_REROUTE_PINS: no net on $pin" }
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}

puts "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Routing
# With no net to reroute the detailed router is not started: on ASAP7 it
# re-checks the whole die in every pass and redoes wiring that nothing changed.
global_route -end_incremental
if {[dict size $touched]} {
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1

  # Antennas, one round of diodes if needed
  if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  }
} else {
  puts "ECO: no net to reroute, wiring unchanged"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Database for the final report and GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
