# Port registers balanced to the mean clock arrival, in the ECO

namespace eval port_balance {}

# Register clock pin
proc port_balance::clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# Slow-corner late arrival
proc port_balance::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Clock source above a pin
proc port_balance::source {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![regexp {_(buf|inv)_\d+$} [get_property $cell ref_name]]} { return [list $cell $net] }
    # A buffer that late registers were moved to heads a branch of its own
    if {[string match port_balance_up_* [get_full_name $cell]]} { return [list $cell $net] }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} { return "" }
    set net [get_nets -of_objects $input]
  }
  return ""
}

# Mean arrival and port skews
proc port_balance::measure {} {
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock clk_core -cells] {
    set pin [clock_pin $cell]
    if {$pin eq ""} continue
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set skews {}
  foreach cell [concat [get_fanout -from [get_ports {smp_in_* rst_core_n}] -endpoints_only -only_cells] \
                       [get_fanin -to [get_ports {smp_out_* trg_*}] -startpoints_only -only_cells]] {
    set pin [clock_pin $cell]
    if {$pin eq ""} continue
    dict set skews [get_full_name $pin] [list $pin [expr {[arrival $pin] - $mean}]]
  }
  return [list $mean $skews]
}

# Clock slew at a pin
proc port_balance::slew {pin} {
  return [get_property $pin slew_max_rise]
}
# Delay buffer cell choice
proc port_balance::choose {buffer_name names} {
  if {![info exists ::env(PORT_BALANCE_BUFFERS)] || $::env(PORT_BALANCE_BUFFERS) eq ""} {
    return $port_balance::buffer
  }
  set best ""
  foreach master $::env(PORT_BALANCE_BUFFERS) {
    replace_cell $buffer_name $master
    lassign [port_balance::measure] mean skews
    set score 0.0
    set slew 0.0
    foreach name $names {
      lassign [dict get $skews $name] pin skew
      set score [expr {max($score, abs($skew))}]
      set slew [expr {max($slew, [port_balance::slew $pin])}]
    }
    set taken [expr {$slew <= $port_balance::slew_limit}]
    puts [format "PORT BALANCE     %s as %s: farthest port register %.3f ns from the mean, clock slew %.3f ns%s" \
            $buffer_name $master $score $slew [expr {$taken ? "" : ", over the tree's worst"}]]
    if {$taken && ($best eq "" || $score < [lindex $best 1])} { set best [list $master $score] }
    if {$taken && $master eq $port_balance::buffer} { set tree [list $master $score] }
  }
  # Gain over the tree's kind
  set gain [expr {[info exists ::env(PORT_BALANCE_GAIN)] ? $::env(PORT_BALANCE_GAIN) : 0.01}]
  if {[info exists tree] && ($best eq "" || [lindex $best 1] > [lindex $tree 1] - $gain)} { set best $tree }
  if {$best eq ""} { set best [list $port_balance::buffer 0] }
  replace_cell $buffer_name [lindex $best 0]
  return [lindex $best 0]
}

# Limits and worst clock slew
set port_balance::limit $::env(PORT_REGISTER_SKEW)
set port_balance::buffer sg13g2_buf_16
if {[info exists ::env(PORT_BALANCE_BUFFER)]} { set port_balance::buffer $::env(PORT_BALANCE_BUFFER) }
set port_balance::slew_limit 0.0
foreach cell [all_registers -clock clk_core -cells] {
  set pin [port_balance::clock_pin $cell]
  if {$pin ne ""} { set port_balance::slew_limit [expr {max($port_balance::slew_limit, [port_balance::slew $pin])}] }
}
puts [format "PORT BALANCE worst clk_core register clock slew before: %.3f ns" $port_balance::slew_limit]
# Late port registers, one level up
# A buffer cannot speed a register, so a late one is clocked from higher up its
# branch and the rounds below delay it back towards the mean.
if {[info exists ::env(PORT_REGISTER_LATE)] && $::env(PORT_REGISTER_LATE) ne ""} {
  lassign [port_balance::measure] mean skews
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_balance::buffer]
  set groups [dict create]
  dict for {name entry} $skews {
    lassign $entry pin skew
    if {$skew <= $::env(PORT_REGISTER_LATE)} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set leaf_driver [$leaf getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set input ""
    foreach term [[$leaf_driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set input $term }
    }
    if {$input eq ""} continue
    set parent_driver [[$input getNet] getFirstOutput]
    if {$parent_driver eq "NULL" || ![regexp {_buf_\d+$} [[[$parent_driver getInst] getMaster] getName]]} continue
    set grand ""
    foreach term [[$parent_driver getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set grand [$term getNet] }
    }
    if {$grand eq ""} continue
    dict lappend groups [$grand getName] [list $iterm $skew]
  }
  # At most eight registers a new buffer, the kit's fanout limit
  set chunks {}
  dict for {grand_name members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first 8} {
      lappend chunks $grand_name [lrange $members $first [expr {$first + 7}]]
    }
  }
  set count 0
  foreach {grand_name members} $chunks {
    set grand [$block findNet $grand_name]
    set buffer [odb::dbInst_create $block $master port_balance_up_[incr count]]
    set net [odb::dbNet_create $block port_balance_up_net_$count]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      lassign $member iterm skew
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} { $term connect $grand }
      if {[$term isOutputSignal]} { $term connect $net }
    }
    puts [format "PORT BALANCE   %d late port registers (%s) now clocked from %s, one level up, by %s" \
            [llength $members] [join [lmap m $members { format %+.3f [lindex $m 1] }] " "] \
            $grand_name [$buffer getName]]
  }
  if {!$count} { puts "PORT BALANCE   no port register later than $::env(PORT_REGISTER_LATE) ns" }
}

# Early branches, up to three rounds
for {set round 1} {$round <= 3} {incr round} {
  lassign [port_balance::measure] mean skews
  # Port registers by clock source
  set sources [dict create]
  set members [dict create]
  set nets [dict create]
  set earliest 0.0
  dict for {name entry} $skews {
    lassign $entry pin skew
    set earliest [expr {min($earliest, $skew)}]
    set found [port_balance::source $pin]
    if {$found eq ""} continue
    lassign $found cell net
    dict set nets [get_full_name $cell] [list $cell $net]
    dict lappend sources [get_full_name $cell] $skew
    dict lappend members [get_full_name $cell] $name
  }
  puts [format "PORT BALANCE round %d: mean clk_core arrival %.3f ns, earliest port register %+.3f ns" \
          $round $mean $earliest]
  if {$earliest >= -$port_balance::limit} break
  set inserted 0
  dict for {name list} $sources {
    set worst [tcl::mathfunc::min {*}$list]
    set best [tcl::mathfunc::max {*}$list]
    if {$worst >= -$port_balance::limit || $best > 0} continue
    lassign [dict get $nets $name] cell net
    set box [[sta::sta_to_db_inst $cell] getBBox]
    # insert_buffer appends a number to the name that it is given
    set buffer_name [get_full_name [insert_buffer -buffer_cell $port_balance::buffer -net $net \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name port_balance_${round}_[incr inserted]]]
    set chosen [port_balance::choose $buffer_name [dict get $members $name]]
    puts [format "PORT BALANCE   %s: %d port registers from %+.3f to %+.3f ns, a %s after it" \
            $name [llength $list] $worst $best $chosen]
  }
  if {!$inserted} {
    puts "PORT BALANCE   no clock source with only early port registers below it"
    break
  }
}
# Early port registers on mixed leaves
# Their source also clocks registers that are not early, so they get a buffer of
# their own before the clock pins, one for each leaf net.
lassign [port_balance::measure] mean skews
set leaves [dict create]
dict for {name entry} $skews {
  lassign $entry pin skew
  if {$skew >= -$port_balance::limit} continue
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $name
}
set count 0
dict for {leaf names} $leaves {
  set pins [lmap name $names { lindex [dict get $skews $name] 0 }]
  set box [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getBBox]
  incr count
  set buffer_name [get_full_name [insert_buffer -buffer_cell $port_balance::buffer -load_pins $pins \
    -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
    -buffer_name port_balance_pin_$count -net_name port_balance_pin_net_$count]]
  set chosen [port_balance::choose $buffer_name $names]
  puts [format "PORT BALANCE   %d early port registers on %s (%s), a %s before their clock pins" \
          [llength $names] $leaf [join [lmap name $names { format %+.3f [lindex [dict get $skews $name] 1] }] " "] $chosen]
}

# Result
lassign [port_balance::measure] mean skews
set skew_values [lmap {name entry} $skews { lindex $entry 1 }]
puts [format "PORT BALANCE after: mean clk_core arrival %.3f ns, port registers %+.3f to %+.3f ns" \
        $mean [tcl::mathfunc::min {*}$skew_values] [tcl::mathfunc::max {*}$skew_values]]
