# Scan flop replacement
#
# Every flop becomes its scan twin, with the scan enable on scan_en and the scan
# input on the flop's own D net. The flop then captures D in either mode, so
# function is unchanged until the chains are stitched. We swap by odb because
# scan_replace crashes on ASAP7, and on IHP once the grid is built.

source [file dirname [info script]]/scan_twins.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $::env(SCAN_EN_PORT)] getNet]

set swapped 0
set missing {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set master_name [[$inst getMaster] getName]
  set twin_name ""
  foreach {pattern twin} $twins {
    if {[regsub $pattern $master_name $twin twin_name]} break
  }
  if {$twin_name eq ""} {
    if {![regexp {^(SDF|sg13g2_sdf)} $master_name]} {
      lappend missing "[$inst getName] ($master_name)"
    }
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm $enable_pin] connect $scan_enable
  [$inst findITerm $scan_in_pin] connect [dict get $connections D]
  incr swapped
}

utl::info FLW 901 "Scan flops: $swapped flops swapped for their scan twins."
if {[llength $missing]} {
  utl::warn FLW 902 "Scan flops: [llength $missing] flops have no scan twin: [lrange $missing 0 19]"
}
