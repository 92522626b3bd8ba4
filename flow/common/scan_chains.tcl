# Scan chains, stitched by location after global placement
#
# Chains 0 to 6 take the clk_core flops in seven stripes of equal flop count,
# west to east, and chain 7 takes every clk_reg flop. Within a stripe the flops
# go by clock net, one clock gate's group (or the ungated root's) after the
# other, since a scan link between two gated groups sees their whole skew as a
# hold risk. Each group is walked up its west half and down its east half, so
# that it starts and ends near the south edge. A synchronizer's two stages stay side by side in the chain,
# first stage then second, and never at a chain's end: the crossing check
# would otherwise see the first stage drive a port in functional mode.

source [file dirname [info script]]/scan_twins.tcl

# Region seeds held through global placement go free for legalization
if {[info exists ::region_seeds]} {
  foreach inst $::region_seeds { $inst setPlacementStatus PLACED }
}

set db [ord::get_db]
set block [ord::get_db_block]
set core_chains 7
set reg_chain 7

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set flops {}
set domain [dict create]
set group_of [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm $scan_in_pin] eq "NULL"} continue
  set clocks [get_property [get_pins -of_objects $cell -filter "is_clock==1"] clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked by [llength $clocks] clocks."
  }
  lappend flops $inst
  dict lappend domain [get_full_name $clocks] $inst
  set clock_pin [get_property [get_pins -of_objects $cell -filter "is_clock==1"] lib_pin_name]
  dict set group_of $inst [[[$inst findITerm $clock_pin] getNet] getName]
}

# Synchronizers: each first stage and the flop that it feeds, on ASAP7
# through an inverter
proc fed_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} { return $inst }
    set output [output_iterm $inst]
    if {$depth > 0 && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [fed_flop [$output getNet] [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set second_of [dict create]
set paired [dict create]
foreach inst $flops {
  if {![string match */stage_first* [$inst getName]]} continue
  set second [fed_flop [[output_iterm $inst] getNet] 2]
  if {$second eq ""} {
    utl::error FLW 931 "Synchronizer stage [$inst getName] feeds no second stage."
  }
  dict set second_of $inst $second
  dict set paired $second 1
}

# Units: a flop, or a synchronizer pair, at the place of its first flop, with
# the first flop's clock net
proc units_of {insts} {
  upvar second_of second_of paired paired group_of group_of
  set units {}
  foreach inst $insts {
    if {[dict exists $paired $inst]} continue
    set members [list $inst]
    if {[dict exists $second_of $inst]} { lappend members [dict get $second_of $inst] }
    lappend units [concat [centre $inst] [list $members [dict get $group_of $inst]]]
  }
  return $units
}

proc unit_size {units} {
  set size 0
  foreach unit $units { incr size [llength [lindex $unit 2]] }
  return $size
}

# Up the west half of a stripe and down its east half, in bands of about two
# flop spacings, each band crossed in turn east and west
proc walk {units} {
  set units [lsort -integer -index 0 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units 0 [expr {$half - 1}]] [lrange $units $half end]] direction {up down} {
    if {![llength $part]} continue
    set xs [lsort -integer [lmap unit $part {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $part {lindex $unit 1}]]
    set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
    set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
    set band [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $part])))}]
    set bands [dict create]
    foreach unit $part {
      dict lappend bands [expr {([lindex $unit 1] - [lindex $ys 0]) / $band}] $unit
    }
    set indices [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} { set indices [lreverse $indices] }
    set east 1
    foreach index $indices {
      set row [lsort -integer -index 0 [dict get $bands $index]]
      if {!$east} { set row [lreverse $row] }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# Clock groups in order of their mean x, each walked on its own
proc walk_groups {units} {
  set groups [dict create]
  foreach unit $units { dict lappend groups [lindex $unit 3] $unit }
  set placed {}
  dict for {net members} $groups {
    set xs [lmap unit $members {lindex $unit 0}]
    lappend placed [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $members]
  }
  set order {}
  foreach entry [lsort -real -index 0 $placed] { lappend order {*}[walk [lindex $entry 1]] }
  return $order
}

# A synchronizer pair at either end swaps with the nearest plain flop
proc clear_ends {order} {
  foreach end {0 end} step {1 -1} {
    if {[llength [lindex $order $end 2]] == 1} continue
    set index [expr {$end eq "0" ? 0 : [llength $order] - 1}]
    set other $index
    while {[llength [lindex $order $other 2]] > 1} { incr other $step }
    set unit [lindex $order $index]
    lset order $index [lindex $order $other]
    lset order $other $unit
  }
  return $order
}

# Chain order
set core_units [lsort -integer -index 0 [units_of [dict get $domain clk_core]]]
set core_total [unit_size $core_units]
set chains [dict create]
set chain 0
set taken 0
set stripe {}
foreach unit $core_units {
  lappend stripe $unit
  incr taken [llength [lindex $unit 2]]
  if {$chain < $core_chains - 1 && $taken >= ($chain + 1) * $core_total / double($core_chains)} {
    dict set chains $chain [clear_ends [walk_groups $stripe]]
    set stripe {}
    incr chain
  }
}
dict set chains $chain [clear_ends [walk_groups $stripe]]
dict set chains $reg_chain [clear_ends [walk_groups [units_of [dict get $domain clk_reg]]]]

# Port buffers: the scan ports get one each, of the kind on scan_en
set enable_net [[$block findBTerm $::env(SCAN_EN_PORT)] getNet]
set buffer_master [[[lindex [$enable_net getITerms] 0] getInst] getMaster]
foreach mterm [$buffer_master getMTerms] {
  switch [$mterm getIoType] {
    INPUT { set buffer_in [$mterm getName] }
    OUTPUT { set buffer_out [$mterm getName] }
  }
}
proc port_buffer {name bterm input output} {
  upvar block block buffer_master buffer_master buffer_in buffer_in buffer_out buffer_out
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm $buffer_in] connect $input
  [$inst findITerm $buffer_out] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
dict for {chain units} [lsort -stride 2 -integer -index 0 $chains] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # The RTL ties scan_out low
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }

  set link [odb::dbNet_create $block "scan_link_${chain}_in"]
  port_buffer "scan_in_buffer_$chain" $scan_in [$scan_in getNet] $link
  set count 0
  set crossings 0
  set previous ""
  foreach unit $units {
    if {$previous ne "" && [lindex $unit 3] ne $previous} { incr crossings }
    set previous [lindex $unit 3]
    foreach inst [lindex $unit 2] {
      set scan_input [$inst findITerm $scan_in_pin]
      $scan_input disconnect
      $scan_input connect $link
      set output [output_iterm $inst]
      set link [$output getNet]
      if {$link eq "NULL"} {
        set link [odb::dbNet_create $block "scan_link_${chain}_$count"]
        $output connect $link
      }
      incr count
    }
  }
  port_buffer "scan_out_buffer_$chain" $scan_out $link $out_net
  utl::info FLW 932 "Scan chain $chain: $count flops, $crossings links between clock groups."
}
