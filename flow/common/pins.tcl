# Pins from the level's pin order file
# A side's slots are spread evenly along the core's extent, so that the lane
# pins line up with the lane bands, and each pin goes to its nearest track.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

set sides {}
set side ""
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\[(\w+)\]} $line -> side]} {
    dict set sides $side {}
    continue
  }
  dict lappend sides $side $line
}
close $file

proc nearest_track {grid position} {
  set best [lindex $grid 0]
  foreach track $grid {
    if {abs($track - $position) < abs($best - $position)} { set best $track }
  }
  return $best
}

set placed 0
dict for {side slots} $sides {
  switch $side {
    west - east {
      set layer [$tech findLayer $::env(PIN_LAYER_H)]
      set grid [[$block findTrackGrid $layer] getGridY]
      set low [$core yMin]
      set high [$core yMax]
    }
    south - north {
      set layer [$tech findLayer $::env(PIN_LAYER_V)]
      set grid [[$block findTrackGrid $layer] getGridX]
      set low [$core xMin]
      set high [$core xMax]
    }
  }
  set count [llength $slots]
  set pitch [expr {double($high - $low) / $count}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set pin [lindex $slots $slot]
    if {$pin eq "-"} continue
    if {[$block findBTerm $pin] eq "NULL"} {
      utl::error FLW 911 "Pin order names $pin, which the design lacks."
    }
    set along [nearest_track $grid [expr {$low + ($slot + 0.5) * $pitch}]]
    switch $side {
      west  { set location [list [$die xMin] $along] }
      east  { set location [list [$die xMax] $along] }
      south { set location [list $along [$die yMin]] }
      north { set location [list $along [$die yMax]] }
    }
    set microns {}
    foreach coordinate $location { lappend microns [ord::dbu_to_microns $coordinate] }
    place_pin -pin_name $pin -layer [$layer getName] -location $microns -force_to_die_boundary
    incr placed
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 912 "Pin order leaves out [llength $unplaced] pins: [lrange $unplaced 0 9]"
}
utl::info FLW 913 "Pins: $placed placed from [file tail $::env(PIN_ORDER)]."
