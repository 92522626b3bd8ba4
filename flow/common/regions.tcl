# Region guides, seeded before global placement

if {$::env(SEED_SHARE) == 0} {
  utl::info FLW 920 "Region guides: off."
  return
}

# Common guides
# Bits 160 and up of a delay stage carry lane 0's previous sample, hence %160.
set guides {
  {^u_front/u_input/data\\\[(\d+)\\\]}                     {stage 0}         {lane \1/10}
  {^u_front/u_stage(\d)_samples/data\\\[(\d+)\\\]}         {stage \1}        {lane \2%160/10}
  {^u_sample_delay/g_stage\\\[(\d+)\\\]\.stage_data\\\[(\d+)\\\]} {stage \1+4} {lane \2/10}
  {^u_sample_delay/out_data\\\[(\d+)\\\]}                  {stage 14}        {lane \1/10}
  {^u_output_stage/smp_out_data\\\[(\d+)\\\]}              {stage 15}        {lane \1/10}

  {^u_front/u_input/history\\\[(\d+)\\\]}                  {0.00 0.20}       {lane \1/10}
  {^u_front/s1_slope\\\[(\d+)\\\]}                         {0.00 0.20}       {lane \1/13}
  {^u_front/s1_\w+\\\[(\d+)\\\]}                           {0.00 0.20}       {lane \1}
  {^u_front/u_stage1_settings/}                               {0.14 0.20}       {0.40 0.60}

  {^u_front/s[23]_\w+\\\[(\d+)\\\]\$_DFF_P_}                {0.20 0.28}       {lane \1}
  {^u_front/(u_lower_carry|u_upper_carry|u_stage2_settings)/} {0.20 0.28}       {0.45 0.55}
  {^u_front/(s3_|s4_|u_overrun/)}                            {0.26 0.34}       {0.35 0.65}
  {^u_front/s5_\w+_term\\\[(\d+)\\\]}                      {0.32 0.42}       {lanes 4*(\1/11) 4*(\1/11)+3}
  {^u_front/g_interpolator\\\[(\d+)\\\]\.}                  {0.34 0.50}       {lanes 4*\1 4*\1+3}
  {^u_front/(s[5-8]_|u_stage5_settings/)}                    {0.40 0.50}       {0.40 0.60}

  {^u_(event_file|pair_select|qualifier)/}                   {0.50 0.80}       {0.25 0.75}
  {^u_(control|limits|holdoff)_copy/}                        {0.60 0.80}       {0.40 0.60}
  {^u_(mark_merge|output_stage)/}                            {0.80 1.00}       {0.40 0.60}

  {^u_register_port/}                                        {0.00 0.45}       strip
  {^u_core_control/}                                         {0.35 0.80}       strip
  {^u_(core|reg)_reset_sync/}                                {0.45 0.55}       strip
}

# Kit guides first
set kit_guides {}
set cell_guides {}
set seed_all {}
if {[info exists ::env(REGION_GUIDES)] && $::env(REGION_GUIDES) ne ""} {
  source $::env(REGION_GUIDES)
  set guides [concat $kit_guides $guides]
}

# Core box
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# Lane bands from west pins
set lane_bits 10
set lanes 16
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low {}
  set high {}
  for {set bit 0} {$bit < $lane_bits} {incr bit} {
    set bterm [$block findBTerm "smp_in_data\[[expr {$lane * $lane_bits + $bit}]\]"]
    set y [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$y yMin] + [$y yMax]) / 2}]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  set half_slot [expr {($high - $low) / (2.0 * ($lane_bits - 1))}]
  set band($lane) [list [expr {$low - $half_slot}] [expr {$high + $half_slot}]]
}
set strip [list [$core yMin] [lindex $band(0) 0]]

# Guide range to a span
proc guide_span {spec groups low size} {
  upvar band band strip strip
  set spec [string map [list \\1 [lindex $groups 0] \\2 [lindex $groups 1] \\3 [lindex $groups 2]] $spec]
  switch [lindex $spec 0] {
    lane  { return $band([expr int([lindex $spec 1])]) }
    lanes {
      return [list [lindex $band([expr int([lindex $spec 1])]) 0] [lindex $band([expr int([lindex $spec 2])]) 1]]
    }
    strip { return $strip }
    tile {
      lassign [lrange $spec 1 end] tile count from to
      set tile [expr $tile]
      return [list [expr {$low + $size * ($from + ($to - $from) * $tile / double($count))}] \
                   [expr {$low + $size * ($from + ($to - $from) * ($tile + 1) / double($count))}]]
    }
    stage {
      set stage [expr [lindex $spec 1]]
      return [list [expr {$low + $size * $stage / 16.0}] [expr {$low + $size * ($stage + 1) / 16.0}]]
    }
    default {
      return [list [expr {$low + $size * [lindex $spec 0]}] [expr {$low + $size * [lindex $spec 1]}]]
    }
  }
}

# Registers by guide
set guided {}
set whole {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  foreach {pattern x_spec y_spec} $guides {
    set found [regexp -inline $pattern $name]
    if {[llength $found]} {
      set entry [list $inst [lrange $found 1 end] $x_spec $y_spec]
      set all 0
      foreach seed_pattern $seed_all {
        if {[regexp $seed_pattern $name]} { set all 1 }
      }
      if {$all} { lappend whole $entry } else { lappend guided $entry }
      break
    }
  }
}

# Cells by guide, every one seeded
set cells {}
if {[llength $cell_guides]} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {pattern x_spec y_spec} $cell_guides {
      set found [regexp -inline $pattern $name]
      if {[llength $found]} {
        lappend cells [list $inst [lrange $found 1 end] $x_spec $y_spec]
        break
      }
    }
  }
}

# Seeds, one register in every few
# The held cells stay under SEED_SHARE percent of all, so the first pass has
# room to spread the rest.
# Registers that seed_all names are every one seeded, on top of that share.
set instances [llength [$block getInsts]]
set share [expr {$instances * $::env(SEED_SHARE) / 100.0}]
set every [expr {max(1, int(ceil(([llength $guided] + [llength $whole]) / $share)))}]
expr {srand(7)}
set ::region_seeds {}
set seeded 0
set index 0
foreach entry [concat $guided $cells] {
  if {[incr index] % $every && $index <= [llength $guided]} continue
  lassign $entry inst groups x_spec y_spec
  lassign [guide_span $x_spec $groups [$core xMin] $core_width] x_low x_high
  lassign [guide_span $y_spec $groups [$core yMin] $core_height] y_low y_high
  set master [$inst getMaster]
  set x [expr {$x_low + rand() * max(0, $x_high - $x_low - [$master getWidth])}]
  set y [expr {$y_low + rand() * max(0, $y_high - $y_low - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend ::region_seeds $inst
  incr seeded
}

# Whole groups on a grid
# Each box's registers are spread evenly over it in name order, because held
# at random places they overlapped and kept the placer's overflow above its
# target until it diverged.
set boxes [dict create]
foreach entry $whole {
  lassign $entry inst groups x_spec y_spec
  set box [concat [guide_span $x_spec $groups [$core xMin] $core_width] \
                  [guide_span $y_spec $groups [$core yMin] $core_height]]
  dict lappend boxes $box [list [$inst getName] $inst]
}
dict for {box members} $boxes {
  lassign $box x_low x_high y_low y_high
  set count [llength $members]
  set rows [expr {max(1, int(ceil(sqrt($count * ($y_high - $y_low) / double($x_high - $x_low)))))}]
  set columns [expr {int(ceil($count / double($rows)))}]
  set index 0
  foreach member [lsort -dictionary -index 0 $members] {
    set inst [lindex $member 1]
    set master [$inst getMaster]
    set x [expr {$x_low + ($index % $columns + 0.5) * ($x_high - $x_low) / $columns - [$master getWidth] / 2.0}]
    set y [expr {$y_low + ($index / $columns + 0.5) * ($y_high - $y_low) / $rows - [$master getHeight] / 2.0}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::region_seeds $inst
    incr seeded
    incr index
  }
}

# Held seeds or incremental placement
# With HOLD_SEEDS the seeds stay FIRM through global placement, because freed
# after the first pass they did not hold IHP's columns. They are set free again
# in flow/common/scan_chains.tcl.
if {[info exists ::env(HOLD_SEEDS)] && $::env(HOLD_SEEDS)} {
  foreach inst $::region_seeds { $inst setPlacementStatus FIRM }
} else {
  set ::env(GLOBAL_PLACEMENT_ARGS) [concat [env_var_or_empty GLOBAL_PLACEMENT_ARGS] -incremental]
}
utl::info FLW 921 "Region guides: [expr {[llength $guided] + [llength $whole]}] registers guided, $seeded seeded (one in $every, [llength $whole] registers and [llength $cells] other cells whole)."
