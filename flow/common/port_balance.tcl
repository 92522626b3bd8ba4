# Port registers balanced to the mean clock arrival, in the ECO
#
# Sourced by flow/common/eco.tcl where PORT_REGISTER_SKEW (ns) is set, with
# sign-off's SPEF read, the flow's SDC against the built tree and incremental
# global routing started. Port budgets count from the mean clock arrival at
# the clk_core registers, and the project's port check holds the sample and
# mark registers near it. On the guided IHP level the output register sits
# behind its own clock gate, whose branch the tree builder leaves about 0.1 ns
# early (run record Release 1.1). This finds, for every sample or mark register
# clocked more than PORT_REGISTER_SKEW before the mean (late arrivals at the
# slow corner, every clk_core register in the mean), the clock gate that its
# branch starts from, and where every port register below that gate is early,
# puts a buffer of the tree's kind between the gate and its whole branch, up
# to three rounds, until no such gate is left. Where PORT_BALANCE_BUFFERS
# lists cells, each new buffer is then tried as each of them, and the one that
# lands its branch's port registers nearest the mean is kept: one buffer of the
# tree's kind delays a short branch by about 0.11 ns on IHP, as much as the
# port check allows (record-ihp-1.1b). Late registers are first
# moved up the tree where PORT_REGISTER_LATE is set (below). Early ones on the
# ungated tree get a buffer of their own before their clock pins (last), since
# a buffer higher up would move other registers too.
# The project's port check, with its own extraction, judges the result.

namespace eval port_balance {}

# The clock pin of a register
proc port_balance::clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# Late arrival at the slow corner, in ns
proc port_balance::arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The first driver up the clock net of a pin that is not a buffer or an
# inverter (a clock gate, or none at the clock port): its instance and the net
# that it drives, as OpenSTA objects
proc port_balance::source {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set cell [get_cells -of_objects $driver]
    if {![regexp {_(buf|inv)_\d+$} [get_property $cell ref_name]]} { return [list $cell $net] }
    # A buffer that the late registers were moved to heads a branch of its own
    if {[string match port_balance_up_* [get_full_name $cell]]} { return [list $cell $net] }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} { return "" }
    set net [get_nets -of_objects $input]
  }
  return ""
}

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
  foreach cell [concat [get_fanout -from [get_ports {smp_in_*}] -endpoints_only -only_cells] \
                       [get_fanin -to [get_ports {smp_out_* trg_*}] -startpoints_only -only_cells]] {
    set pin [clock_pin $cell]
    if {$pin eq ""} continue
    dict set skews [get_full_name $pin] [list $pin [expr {[arrival $pin] - $mean}]]
  }
  return [list $mean $skews]
}

# The cell for a new delay buffer: each of PORT_BALANCE_BUFFERS in turn, scored
# by the largest distance from the mean among the port registers below it
# (late arrivals, as above). A cell that gives any of them a clock slew above
# the worst clk_core register clock slew before the balance is not taken.
proc port_balance::slew {pin} {
  return [get_property $pin slew_max_rise]
}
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
  # The tree's kind stays unless another cell lands the registers at least
  # PORT_BALANCE_GAIN (default 0.01 ns) nearer the mean: a weak cell at the
  # head of a large branch gained 4 ps on the first try.
  set gain [expr {[info exists ::env(PORT_BALANCE_GAIN)] ? $::env(PORT_BALANCE_GAIN) : 0.01}]
  if {[info exists tree] && ($best eq "" || [lindex $best 1] > [lindex $tree 1] - $gain)} { set best $tree }
  if {$best eq ""} { set best [list $port_balance::buffer 0] }
  replace_cell $buffer_name [lindex $best 0]
  return [lindex $best 0]
}

set port_balance::limit $::env(PORT_REGISTER_SKEW)
set port_balance::buffer sg13g2_buf_16
if {[info exists ::env(PORT_BALANCE_BUFFER)]} { set port_balance::buffer $::env(PORT_BALANCE_BUFFER) }
set port_balance::slew_limit 0.0
foreach cell [all_registers -clock clk_core -cells] {
  set pin [port_balance::clock_pin $cell]
  if {$pin ne ""} { set port_balance::slew_limit [expr {max($port_balance::slew_limit, [port_balance::slew $pin])}] }
}
puts [format "PORT BALANCE worst clk_core register clock slew before: %.3f ns" $port_balance::slew_limit]
# Late port registers first, where PORT_REGISTER_LATE (ns) is set: a buffer
# cannot speed them, so each one later than that is clocked from one level
# higher up its branch, by a new buffer of the tree's kind on the net that
# feeds its leaf buffer's driver. Up to eight registers that share that net
# share a new buffer, which then heads a branch of port registers only, so the
# rounds below can delay it back towards the mean.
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
  # At most eight registers a new buffer: the kit's fanout limit, as in the tree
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

for {set round 1} {$round <= 3} {incr round} {
  lassign [port_balance::measure] mean skews
  # Port registers by the source of their clock branch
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
# Early port registers that no branch buffer reached, because their clock
# source also clocks port registers that are not early (the ungated tree): a
# buffer of their own before their clock pins, one for each leaf net, its cell
# chosen as above. Only those registers move.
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

lassign [port_balance::measure] mean skews
set skew_values [lmap {name entry} $skews { lindex $entry 1 }]
puts [format "PORT BALANCE after: mean clk_core arrival %.3f ns, port registers %+.3f to %+.3f ns" \
        $mean [tcl::mathfunc::min {*}$skew_values] [tcl::mathfunc::max {*}$skew_values]]
