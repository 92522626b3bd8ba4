# Worst slack at every port in one mode and at one corner, with the budget it
# was timed against: setup at the slow corner, hold at the fast one
proc fail {message} {
  puts "PORT TABLE FAIL: $message"
  exit 1
}

foreach name {PORT_TABLE_MODE PORT_TABLE_CORNER PORT_TABLE_CHECK PORT_TABLE_ODB PORT_TABLE_SDC PORT_TABLE_SPEF
              PORT_TABLE_LIBERTY PORT_TABLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set mode $::env(PORT_TABLE_MODE)
set corner $::env(PORT_TABLE_CORNER)
set side $::env(PORT_TABLE_CHECK)
set spef $::env(PORT_TABLE_SPEF)
foreach file [concat $::env(PORT_TABLE_ODB) $::env(PORT_TABLE_SDC) $spef $::env(PORT_TABLE_LIBERTY)] {
  if {![file readable $file]} { fail "$file is missing" }
}

# Libraries of this corner only
# ASAP7's ICG passes the clock 'when' ENA or SE is high, and OpenSTA then passes
# no edge where case analysis holds SE at 1, so shift mode would leave every
# gated register untimed. Read a copy without the condition, as sign-off does.
suppress_message STA 1212
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach library $::env(PORT_TABLE_LIBERTY) {
  if {[file extension $library] eq ".lib"} {
    set text [read [set channel [open $library]]]
    close $channel
    if {[string first $gate_condition $text] >= 0} {
      set library [file join [file dirname $::env(PORT_TABLE_OUT)] $mode.[file tail $library]]
      set channel [open $library w]
      puts -nonewline $channel [string map [list $gate_condition ""] $text]
      close $channel
    }
  }
  read_liberty $library
}
read_db $::env(PORT_TABLE_ODB)
set block [ord::get_db_block]

# Sign-off's parasitics
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {[catch { read_spef $spef } message]} { fail "[file tail $spef] not read: $message" }
  sta::set_path_divider /
}
read_parasitics $spef

# The SDC counts port delays from the mean arrival once the tree is built. Its
# set_load comes after the SPEF, which is therefore read again.
set ::clock_tree_built 1
set nominal [expr {[info exists ::env(PORT_TABLE_NOMINAL)] && $::env(PORT_TABLE_NOMINAL)}]
set sdc $::env(PORT_TABLE_SDC)
if {$nominal} {
  # OpenSTA cannot move a budget off its reference pin, so the nominal session
  # reads a copy whose budgets count from the clock pins from the start
  set text [read [set channel [open $sdc]]]
  close $channel
  set sdc [file rootname $::env(PORT_TABLE_OUT)].input.sdc
  set channel [open $sdc w]
  puts -nonewline $channel [regsub -all {\[at_mean_arrival (\w+)\]} $text {[list -clock \1]}]
  close $channel
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# Nets without parasitics. A driver on a net of one pin, such as an unread
# input or a dummy clock load, has nothing to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare {}
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} continue
  if {[set term [$block findBTerm $driver]] ne "NULL"} {
    set net [$term getNet]
  } elseif {[set term [$block findITerm $driver]] ne "NULL"} {
    set net [$term getNet]
  } else continue
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend bare [$net getName] }
}
if {[llength $bare]} {
  fail "[llength $bare] nets without parasitics from [file tail $spef], such as [lindex $bare 0]"
}

# Nanoseconds per unit of the session, rounded off its float error
set ns [expr {double([format %.6g [expr {[sta::time_ui_sta 1.0] * 1e9}]])}]

# Budgets and exceptions as the timer holds them
set constraints [file rootname $::env(PORT_TABLE_OUT)].sdc
write_sdc -no_timestamp $constraints
set text [read [set channel [open $constraints]]]
close $channel
set budget {}
set bound {}
set clock_bound {}
set no_hold {}
foreach line [split [string map [list "\\\n" ""] $text] \n] {
  if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
         $line -> direction value clock flags ports]} {
    set sides [expr {[string match *-min* $flags] ? "min" : [string match *-max* $flags] ? "max" : "min max"}]
    foreach port $ports {
      foreach which $sides { dict set budget $port $which [list [expr {$value * $ns}] $clock] }
    }
  } elseif {[regexp {^set_max_delay .*-from \[get_clocks \{(\S+)\}\] +-to \[get_clocks \{(\S+)\}\] (\S+)$} $line -> from to value]} {
    dict set clock_bound "$from $to" [expr {$value * $ns}]
  } elseif {[regexp {^set_max_delay (.*-from .*) (\S+)$} $line -> body value] && ![string match *-to* $body]} {
    foreach {-> ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $body] {
      foreach port $ports { dict set bound $port [expr {$value * $ns}] }
    }
  } elseif {[string match "set_false_path -hold*" $line] && ![string match *-to* $line]} {
    foreach {-> ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
      foreach port $ports { dict set no_hold $port 1 }
    }
  }
}

# Nominal timing, to compare the Liberty models with
# The models carry no derates and see the clock at its pin, so this session
# drops the derates and moves each budget by the mean arrival, as a wrapper
# around a model must.
if {$nominal} {
  foreach type {-cell_delay -net_delay} {
    set_timing_derate -early $type 1.0
    set_timing_derate -late $type 1.0
  }
  set mean {}
  foreach clock [all_clocks] { dict set mean [get_name $clock] [expr {[mean_clock_arrival [get_name $clock]] * $ns}] }
  dict for {port sides} $budget {
    if {[dict exists $bound $port]} continue
    dict for {which entry} $sides {
      lassign $entry value clock
      if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay -$which -clock [get_clocks $clock] [expr {($value + [dict get $mean $clock]) / $ns}] [get_ports $port]
      } else {
        set_output_delay -$which -clock [get_clocks $clock] [expr {($value - [dict get $mean $clock]) / $ns}] [get_ports $port]
      }
    }
  }
}

# Mean clock arrival at the registers, which the budgets count from
set out [open $::env(PORT_TABLE_OUT) w]
puts $out [join [list session $mode $corner $side [file tail $::env(PORT_TABLE_ODB)] [file tail $spef]] \t]
foreach clock [all_clocks] {
  puts $out [join [list clock [get_name $clock] [format %.6f [expr {[mean_clock_arrival [get_name $clock]] * $ns}]]] \t]
}

# Worst path at each port
set failures {}
set ports [lsort -dictionary [lmap term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
foreach name $ports {
  set term [$block findBTerm $name]
  set direction [expr {[$term getIoType] eq "OUTPUT" ? "output" : "input"}]
  set pin [sta::get_port_pin [get_ports $name]]
  set value [sta::pin_sim_logic_value $pin]
  set row [list port $name $direction]
  if {[sta::is_clock $pin]} {
    lappend row clock
  } elseif {$value in {0 1}} {
    lappend row "case $value"
  } elseif {$direction eq "input" && ([$term getNet] eq "NULL" || ![llength [[$term getNet] getITerms]])} {
    lappend row unread
  } else {
    set ends [expr {$direction eq "input" ? [find_timing_paths -from [get_ports $name] -path_delay $side]
                                          : [find_timing_paths -to [get_ports $name] -path_delay $side]}]
    set worst ""
    foreach end $ends {
      set slack [expr {[get_property $end slack] * $ns}]
      if {$worst ne "" && $slack >= [lindex $worst 0]} continue
      if {$direction eq "input"} {
        set other [get_full_name [get_property $end endpoint]]
        set clock [get_property $end endpoint_clock]
      } else {
        set other [get_full_name [get_property $end startpoint]]
        set clock [get_property $end startpoint_clock]
      }
      set pair "[get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]"
      set worst [list $slack [expr {[$end is_path_delay] ? "max_delay" : "delay"}] [get_name $clock] $other $pair]
    }
    if {$worst eq "" && $side eq "min" && [dict exists $no_hold $name]} {
      lappend row "false hold"
    } elseif {$worst eq ""} {
      lappend row untimed
      lappend failures "$name: no $side path in $mode"
    } else {
      lassign $worst slack kind clock other pair
      # A port's own bound, else that of the crossing that the path takes
      if {$kind ne "max_delay"} {
        set limit [lindex [dict get $budget $name $side] 0]
      } elseif {[dict exists $bound $name]} {
        set limit [dict get $bound $name]
      } elseif {[dict exists $clock_bound $pair]} {
        set limit [dict get $clock_bound $pair]
        set kind crossing
      } else {
        fail "$name: its worst $side path in $mode is a max delay that no constraint names"
      }
      lappend row timed [format %.6f $slack] $kind [format %.6f $limit] $clock $other
      if {$slack < 0} { lappend failures [format "%s: %s slack %.3f ns in %s" $name $side $slack $mode] }
    }
  }
  puts $out [join $row \t]
}
close $out

puts "[llength $ports] ports, $mode mode, $corner, [expr {$side eq "max" ? "setup" : "hold"}]: $::env(PORT_TABLE_OUT)"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  fail "[llength $failures] ports untimed or with negative slack in $mode at $corner"
}
