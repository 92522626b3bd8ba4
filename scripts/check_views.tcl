# Port slack of a wrapper around the block's timing model, one corner a session
proc fail {message} {
  puts "VIEWS TIMING FAIL: $message"
  exit 1
}

foreach name {VIEWS_CHECK_CHECK VIEWS_CHECK_LIBERTY VIEWS_CHECK_MODEL VIEWS_CHECK_WRAPPER VIEWS_CHECK_SDC
              VIEWS_CHECK_FLAT VIEWS_CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(VIEWS_CHECK_CHECK)
foreach file [concat $::env(VIEWS_CHECK_LIBERTY) $::env(VIEWS_CHECK_MODEL) $::env(VIEWS_CHECK_WRAPPER) \
                $::env(VIEWS_CHECK_SDC) $::env(VIEWS_CHECK_FLAT)] {
  if {![file readable $file]} { fail "$file is missing" }
}

# The kit's cells serve only as the SDC's driving cells
foreach library $::env(VIEWS_CHECK_LIBERTY) { read_liberty $library }
read_liberty $::env(VIEWS_CHECK_MODEL)
read_verilog $::env(VIEWS_CHECK_WRAPPER)
link_design trig_wrapper

# The hand-off SDC finds no register here, so its budgets count from the clock
# ports, with ideal clocks
read_sdc $::env(VIEWS_CHECK_SDC)
set_propagated_clock [all_clocks]

# The models carry each corner's delays without derates, and they are compared
# with a flat session that drops them too
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early $type 1.0
  set_timing_derate -late $type 1.0
}
set ns [expr {double([format %.6g [expr {[sta::time_ui_sta 1.0] * 1e9}]])}]

# Budgets shifted by the block's insertion
# The block's budgets count from the mean clock arrival at its registers, and
# the model's arcs from its clock pin. Each input budget is therefore set that
# much later and each output budget that much earlier, by the mean arrival of
# the flat run at this corner.
set mean {}
set budgets {}
set channel [open $::env(VIEWS_CHECK_FLAT)]
foreach line [split [read $channel] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    clock { dict set mean [lindex $fields 1] [lindex $fields 2] }
    port {
      lassign $fields - name direction status slack kind budget clock
      if {$status eq "timed" && $kind eq "delay"} { dict set budgets $name [list $direction $budget $clock] }
    }
  }
}
close $channel
if {![dict size $budgets]} { fail "$::env(VIEWS_CHECK_FLAT) lists no timed port" }

dict for {name entry} $budgets {
  lassign $entry direction budget clock
  if {$direction eq "input"} {
    set_input_delay -clock $clock -$side [expr {($budget + [dict get $mean $clock]) / $ns}] [get_ports $name]
  } else {
    set_output_delay -clock $clock -$side [expr {($budget - [dict get $mean $clock]) / $ns}] [get_ports $name]
  }
}

# Worst path at each port
set out [open $::env(VIEWS_CHECK_OUT) w]
dict for {clock value} $mean { puts $out [join [list clock $clock $value] \t] }
set untimed {}
dict for {name entry} $budgets {
  lassign $entry direction budget clock
  set ends [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $name] -path_delay $side]
                                        : [find_timing_paths -to [get_ports $name] -path_delay $side]}]
  if {![llength $ends]} {
    lappend untimed $name
    continue
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends { expr {[get_property $end slack] * $ns} }]]
  puts $out [join [list port $name $direction [format %.6f $slack]] \t]
}
close $out

if {[llength $untimed]} { fail "[llength $untimed] ports without a path through the model, such as [lindex $untimed 0]" }
puts "[dict size $budgets] ports timed through the model, $side: $::env(VIEWS_CHECK_OUT)"
