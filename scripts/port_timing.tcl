# Setup slack at every port of the sample, mark and register interfaces and at
# the core reset, and the clock arrival at the registers behind them, func mode
# at the slow corner
foreach name {PORT_LEVEL PORT_ODB PORT_SDC PORT_LIBERTY PORT_RCX PORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PORT TIMING FAIL: $name is not set"
    exit 1
  }
}
set level $::env(PORT_LEVEL)
set report $::env(PORT_REPORT)
set spef [expr {[info exists ::env(PORT_SPEF)] ? $::env(PORT_SPEF) : "[file rootname $report].spef"}]

# Ports, by interface
set interfaces {
  sample in  {smp_in_valid 1 smp_in_data 160}
  sample out {smp_out_valid 1 smp_out_data 160}
  mark   out {trg_valid 1 trg_lane 4 trg_frac 5}
  register in  {reg_req 1 reg_write 1 reg_addr 8 reg_wdata 32}
  register out {reg_ack 1 reg_rdata 32}
  reset    in  {rst_core_n 1}
}

foreach library $::env(PORT_LIBERTY) { read_liberty $library }
read_db $::env(PORT_ODB)
set block [ord::get_db_block]

# Names that look hierarchical but are not
# The tree builder names its buffers and nets after the gated net that they
# serve (clkbuf_5_5_0_u_sample_delay\/g_stage\[1\].gated_clk), and the timing
# ECO writes the escaped slash plain, as sign-off's SPEF has it. Read back from
# a SPEF, such a name is looked up as a path below an instance that does not
# exist, and its net is left without parasitics: on eco.odb of record-ihp-1.1b
# 1,035 clock-tree drivers behind the clock gates (and 45 in part) were timed
# without wires, so gated branches read early against the mean. Any name whose
# first part is not an instance of the top module gets its slashes escaped
# again, in this session only. PORT_KEEP_NAMES=1 leaves the names as read, to
# show the annotation check below failing.
if {!([info exists ::env(PORT_KEEP_NAMES)] && $::env(PORT_KEEP_NAMES))} {
  set tops [dict create]
  foreach modinst [[$block getTopModule] getChildren] { dict set tops [$modinst getName] 1 }
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set slash [string first / $name]
    if {$slash < 0 || [dict exists $tops [string range $name 0 [expr {$slash - 1}]]]} continue
    if {[regsub -all {(^|[^\\])/} $name {\1\\/} escaped]} {
      $object rename $escaped
      incr renamed
    }
  }
  puts "$renamed flat names with a slash escaped"
}

# Parasitics, extracted from the routed database. Placement estimates serve
# only when asked for, to try the script before routing.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PORT_RCX)
  write_spef $spef
  read_spef $spef
  set parasitics "extracted"
} elseif {[info exists ::env(PORT_ESTIMATE)] && $::env(PORT_ESTIMATE)} {
  set parasitics "placement estimates, not routed"
} else {
  puts "PORT TIMING FAIL: [file tail $::env(PORT_ODB)] is not routed"
  exit 1
}

# The SDC counts port delays from the mean arrival once the tree is built. Its
# set_load comes after the SPEF, which is therefore read again.
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
if {$routed} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Every driver with a load has its net's parasitics: an output that drives
# nothing (the tree's dummy loads) and an input that no cell reads have none
if {$routed} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
      incr counted
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    # A driver is a cell's output pin or an input port; its loads are the
    # net's other cell pins and ports
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { set net [sta::sta_to_db_net $net] }
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [[$block findBTerm [get_full_name [get_ports $name]]] getNet]
    } else {
      lappend missing "$name (not found)"
      continue
    }
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend missing $name }
  }
  if {$counted != 2} {
    puts "PORT TIMING FAIL: the parasitic annotation report was not read ($counted of 2 counts)"
    exit 1
  }
  if {[llength $missing]} {
    puts "[llength $missing] drivers with loads have no or partial parasitics, for example:"
    foreach name [lrange $missing 0 9] { puts "  $name" }
    puts "PORT TIMING FAIL: [llength $missing] nets not annotated"
    exit 1
  }
  puts "parasitics: every driver with a load annotated"
}

set ns [expr {[sta::time_ui_sta 1.0] * 1e9}]
set core_period [expr {[get_property [get_clocks clk_core] period] * $ns}]

# Port-register skew limits
switch $level {
  trig_asap7 { set skew_limit 0.030 }
  trig_ihp   { set skew_limit [expr {0.02 * $core_period}] }
  default {
    puts "PORT TIMING FAIL: unknown level $level"
    exit 1
  }
}

# Insertion delay: the mean arrival at each clock's registers
set insertion {}
foreach clock {clk_core clk_reg} {
  dict set insertion $clock [expr {[mean_clock_arrival $clock] * $ns}]
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] { dict set registers [get_full_name $cell] 1 }

# Paths at each port. Path objects do not survive a later timing query, so
# their slack, clock and register are read out first.
set timed {}
set unread {}
set failures {}
foreach {interface direction ports} $interfaces {
  foreach {base width} $ports {
    for {set bit 0} {$bit < $width} {incr bit} {
      set name [expr {$width == 1 ? $base : "$base\[$bit\]"}]
      set port [$block findBTerm $name]
      if {$port eq "NULL"} {
        lappend failures "$name: no such port"
        continue
      }
      # An input that drives nothing, such as reg_wdata[31:24], has no path to time
      if {$direction eq "in" && ([$port getNet] eq "NULL" || ![llength [[$port getNet] getITerms]])} {
        lappend unread $name $interface
        continue
      }
      set ends {}
      if {$direction eq "in"} {
        foreach path [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 64 \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
          lappend ends [list [expr {[get_property $path slack] * $ns}] \
                          [get_name [get_property $path endpoint_clock]] \
                          [get_full_name [get_cells -of_objects [get_property $path endpoint]]]]
        }
      } else {
        foreach path [find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 64 \
                        -endpoint_path_count 64 -unique_paths_to_endpoint] {
          lappend ends [list [expr {[get_property $path slack] * $ns}] \
                          [get_name [get_property $path startpoint_clock]] \
                          [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
        }
      }
      if {![llength $ends]} {
        lappend failures "$name: no timed path"
        continue
      }
      lappend timed $name $direction $interface $ends
    }
  }
}

# Worst slack at each port, and the register on its paths that is clocked
# furthest from its clock's mean
proc clock_arrival {instance} {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin is_register_clock]} {
      return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
  return ""
}

set rows {}
set worst ""
set worst_skew 0.0
foreach {name direction interface ends} $timed {
  set slack [tcl::mathfunc::min {*}[lmap end $ends {lindex $end 0}]]
  set far ""
  foreach end $ends {
    lassign $end path_slack clock instance
    if {![dict exists $registers $instance]} continue
    set arrival [expr {[clock_arrival $instance] * $ns}]
    set skew [expr {$arrival - [dict get $insertion $clock]}]
    if {$far eq "" || abs($skew) > abs([lindex $far 3])} { set far [list $instance $clock $arrival $skew] }
  }
  if {$far eq ""} {
    lappend failures "$name: no register on its paths"
    continue
  }
  lassign $far register clock arrival skew
  lappend rows [list $name $direction $interface $clock $slack $arrival $skew $register]
  if {$slack < 0} { lappend failures [format "%s: setup slack %.3f ns" $name $slack] }
  if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
  if {$clock eq "clk_core"} {
    if {abs($skew) > abs($worst_skew)} { set worst_skew $skew }
    if {abs($skew) > $skew_limit} {
      lappend failures [format "%s: register %s is clocked %+.3f ns from the mean" $name $register $skew]
    }
  }
}
foreach clock {clk_core clk_reg} {
  if {[dict get $insertion $clock] <= 0} { lappend failures "$clock: no insertion delay, so no built tree" }
}

# Table
set out [open $report w]
puts $out "# written by scripts/port_timing.tcl: $level, [file tail $::env(PORT_ODB)], mode func, slow corner, parasitics $parasitics"
puts $out [format "# insertion delay (mean register arrival): clk_core %.3f ns, clk_reg %.3f ns" \
             [dict get $insertion clk_core] [dict get $insertion clk_reg]]
puts $out [format "# skew limit at clk_core port registers: %.3f ns" $skew_limit]
puts $out [format "%-18s %-4s %-9s %-9s %9s %11s %9s  %s" port dir interface clock slack_ns arrival_ns skew_ns register]
foreach {name interface} $unread {
  puts $out [format "%-18s %-4s %-9s %-9s %9s %11s %9s  %s" $name in $interface - - - - "unread, drives nothing"]
}
foreach row $rows {
  lassign $row name direction interface clock slack arrival skew register
  puts $out [format "%-18s %-4s %-9s %-9s %9.3f %11.3f %+9.3f  %s" $name $direction $interface $clock \
               $slack $arrival $skew $register]
}
close $out

# Verdict
puts "[llength $rows] ports timed, [expr {[llength $unread] / 2}] unread, table in $report"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  puts "PORT TIMING FAIL: [llength $failures] misses"
  exit 1
}
puts [format "PORT TIMING PASS: worst slack %.3f ns at %s, port-register skew up to %.3f ns (limit %.3f), insertion %.3f ns" \
        [lindex $worst 1] [lindex $worst 0] $worst_skew $skew_limit [dict get $insertion clk_core]]
