read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set def [expr { [info exists ::env(TOP_DEF)] ? $::env(TOP_DEF) : "$::env(RESULTS_DIR)/$::env(TOP_STAGE).def" }]
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# slices west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]
if { [llength $slices] != 8 } {
  fail "[llength $slices] slices, expected 8"
}
set position 0
foreach inst $slices {
  regexp {(\d+)[^0-9]*$} [$inst getName] -> index
  if { $index != $position } {
    fail "[$inst getName] is placed at position $position from the west"
  }
  set expected [expr { $index < 4 ? "MY" : "R0" }]
  if { [$inst getOrient] ne $expected } {
    fail "[$inst getName] has orientation [$inst getOrient], expected $expected"
  }
  if { ![$inst isFixed] } {
    fail "[$inst getName] is not fixed"
  }
  incr position
}

# channels between neighbours and at the ends; the spine is the gap between 3 and 4
set limit [expr { 10.0 * $dbu }]
set edges [list [$die xMin]]
foreach inst $slices {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [$die xMax]
set widths {}
for { set gap 0 } { $gap <= 8 } { incr gap } {
  set width [expr { [lindex $edges [expr { 2 * $gap + 1 }]] - [lindex $edges [expr { 2 * $gap }]] }]
  lappend widths [um $width]
  if { $gap == 4 } {
    continue
  }
  if { $width < 0 || $width > $limit } {
    fail "channel $gap is [um $width] um wide, limit 10 um"
  }
}
puts "gaps west to east (um): $widths"
set spine_low [lindex $edges 8]
set spine_high [lindex $edges 9]

# every slice spans the die's height but for the gaps at its edges
set south_limit [expr { round(($::env(TOP_SOUTH_GAP) + 0.192) * $dbu) }]
set north_limit [expr { round($::env(TOP_NORTH_GAP) * $dbu) }]
foreach inst $slices {
  set box [$inst getBBox]
  set below [expr { [$box yMin] - [$die yMin] }]
  set above [expr { [$die yMax] - [$box yMax] }]
  if { $below < 0 || $above < 0 || $below >= $south_limit || $above > $north_limit } {
    fail "[$inst getName] leaves [um $below] um below and [um $above] um above it, limits [um $south_limit] and [um $north_limit] um"
  }
}
set box [[lindex $slices 0] getBBox]
puts "slices from y [um [$box yMin]] to [um [$box yMax]] um in a die [um [$die dy]] um high"

# pin sides
proc slice_of { net } {
  # a constant reaches slice pins too, but owns no port
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return ""
    }
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      return [$iterm getInst]
    }
  }
  return ""
}
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  dict lappend buses $name $bit
}
set slice_count [llength $slices]
set on_slice_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMax] == [$die yMax] } {
    set side north
  } elseif { [$box yMin] == [$die yMin] } {
    set side south
  } else {
    set side other
  }
  if { [string match lane_* $base] || [string match bank_* $base] } {
    set width [expr { [llength [dict get $buses $base]] / $slice_count }]
    set owner [lindex $slices [expr { $bit / $width }]]
    set expected [expr { [string match lane_* $base] ? "north" : "south" }]
  } elseif { [string match scan_in* $base] || [string match scan_out* $base] } {
    set owner [slice_of [$bterm getNet]]
    set expected south
  } else {
    set owner ""
    set expected north
  }
  if { $owner eq "" } {
    set low $spine_low
    set high $spine_high
    set where spine
  } else {
    set low [[$owner getBBox] xMin]
    set high [[$owner getBBox] xMax]
    set where [$owner getName]
  }
  if { $side ne $expected || $x < $low || $x > $high } {
    fail "port $name is on the $side edge at x [um $x] um, expected the $expected edge of $where"
  }
  # a slice's port stands straight over or under its pin, as wide and on the
  # same layer, with nothing else on the net
  if { $owner ne "" } {
    set iterms [[$bterm getNet] getITerms]
    if { [llength $iterms] != 1 || [[lindex $iterms 0] getInst] ne $owner } {
      fail "port $name reaches [$owner getName] through [expr { [llength $iterms] - 1 }] other cells"
      continue
    }
    set iterm [lindex $iterms 0]
    set pin [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set pin_layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    if { [$pin xMin] != [$box xMin] || [$pin xMax] != [$box xMax] || $layer ne $pin_layer } {
      fail "port $name is not straight over or under [$owner getName]/[[$iterm getMTerm] getName]"
    }
    incr on_slice_pins
  }
}

puts "$on_slice_pins ports over or under their slice pins, without a buffer"

# routing layers: signals up to M7, slices inside M1 to M6
set tech [$block getTech]
set top_signal [$tech findLayer $::env(MAX_ROUTING_LAYER)]
if { $::env(MAX_ROUTING_LAYER) ne "M7" } {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected M7"
}
set top_level [$top_signal getRoutingLevel]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $top_level } {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
# signal wires, read from the DEF's routes, since the database gives no
# shapes of a wire to this script
set above {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
    lappend above [$layer getName]
  }
}
set file [open $def]
set in_nets 0
set net_name ""
while { [gets $file line] >= 0 } {
  if { [regexp {^NETS } $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    break
  } elseif { $in_nets } {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    foreach layer $above {
      if { [regexp "(ROUTED|NEW) $layer " $line] } {
        fail "net $net_name is routed on $layer"
      }
    }
  }
}
close $file
set slice_master [[lindex $slices 0] getMaster]
set slice_level [[$tech findLayer M6] getRoutingLevel]
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getRoutingLevel] > $slice_level } {
        fail "slice pin [$mterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach box [$slice_master getObstructions] {
  if { [[$box getTechLayer] getRoutingLevel] > $slice_level } {
    fail "slice obstruction on [[$box getTechLayer] getName]"
    break
  }
}

# the clock trunk's corridor: M6 free along the slice's north edge
set m6 [$tech findLayer M6]
set corridor_low 0
foreach box [$slice_master getObstructions] {
  if { [$box getTechLayer] eq $m6 } {
    set corridor_low [expr { max($corridor_low, [$box yMax]) }]
  }
}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq $m6 && [$box yMax] > $corridor_low } {
        set corridor_low [$box yMax]
      }
    }
  }
}
set corridor [expr { [$slice_master getHeight] - $corridor_low }]
if { $corridor <= 0 } {
  fail "the slice leaves no M6 corridor along its north edge"
} else {
  set tracks 0
  set slice_y [[[lindex $slices 0] getBBox] yMin]
  foreach y [[$block findTrackGrid $m6] getGridY] {
    if { $y > $slice_y + $corridor_low && $y < $slice_y + [$slice_master getHeight] } {
      incr tracks
    }
  }
  puts [format "M6 corridor %s um high along the slices' north edge, %d tracks" [um $corridor] $tracks]
}

# spine utilization
set spine_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box xMin] >= $spine_low && [$box xMax] <= $spine_high } {
    set spine_rows [expr { $spine_rows + double([$box dx]) * [$box dy] }]
  }
}
set spine_cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] getType] ne "BLOCK" && [$box xMin] >= $spine_low && [$box xMax] <= $spine_high } {
    set spine_cells [expr { $spine_cells + double([$box getDX]) * [$box getDY] }]
  }
}
if { $spine_rows > 0 } {
  puts [format "spine %.3f um wide, rows %.0f um2, cells %.0f um2, utilization %.1f%%" \
    [um [expr { $spine_high - $spine_low }]] [expr { $spine_rows / $dbu / $dbu }] \
    [expr { $spine_cells / $dbu / $dbu }] [expr { 100 * $spine_cells / $spine_rows }]]
}
puts [format "die %s x %s um, aspect %.2f" [um [$die dx]] [um [$die dy]] [expr { double([$die dx]) / [$die dy] }]]

if { $failures } {
  puts "floorplan check failed: $failures faults"
  exit 1
}
puts "floorplan check passed"
