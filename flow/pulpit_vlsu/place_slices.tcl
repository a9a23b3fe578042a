set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# slices by index, west to east
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [regexp {(\d+)[^0-9]*$} [$inst getName] -> index] } {
    lappend slices [list $index $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
set master [[lindex $slices 0 1] getMaster]
set width [$master getWidth]
set end_channel [expr { round($::env(TOP_END_CHANNEL_WIDTH) * $dbu) }]
set channel [expr { round($::env(TOP_CHANNEL_WIDTH) * $dbu) }]
set pitch [expr { $width + $channel }]

# an origin is on track when a pin of each layer lies on one of the top's tracks
proc edge_pins { master direction } {
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { [$layer getDirection] eq $direction } {
          if { $direction eq "VERTICAL" } {
            dict lappend pins [$layer getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]
          } else {
            dict lappend pins [$layer getName] [expr { ([$box yMin] + [$box yMax]) / 2 }]
          }
        }
      }
    }
  }
  return $pins
}

proc on_track_origin { block master orient nominal direction forward } {
  set tech [[ord::get_db] getTech]
  set pins [edge_pins $master $direction]
  set grid [$tech getManufacturingGrid]
  set best $nominal
  set best_score -1
  for { set shift 0 } { $shift < 2000 } { incr shift $grid } {
    set origins [list [expr { $nominal + $shift }]]
    if { !$forward } {
      lappend origins [expr { $nominal - $shift }]
    }
    foreach origin $origins {
      set score 0
      dict for {layer_name positions} $pins {
        set position [lindex $positions 0]
        if { $orient eq "MY" && $direction eq "VERTICAL" } {
          set position [expr { [$master getWidth] - $position }]
        }
        set tracks [$block findTrackGrid [$tech findLayer $layer_name]]
        if { $direction eq "VERTICAL" } {
          lassign [$tracks getGridPatternX 0] first count step
        } else {
          lassign [$tracks getGridPatternY 0] first count step
        }
        if { ($origin + $position - $first) % $step == 0 } {
          incr score [llength $positions]
        }
      }
      if { $score > $best_score } {
        set best $origin
        set best_score $score
      }
    }
  }
  return $best
}

# west half mirrored, east half as drawn, above the south gap
set gap [expr { round($::env(TOP_SOUTH_GAP) * $dbu) }]
set y [on_track_origin $block $master R0 [expr { [$die yMin] + $gap }] HORIZONTAL 1]
if { $y + [$master getHeight] > [$die yMax] } {
  utl::error FLW 4 "the slices at y [expr { double($y) / $dbu }] um reach above the die"
}
foreach entry $slices {
  lassign $entry index inst
  if { $index < 4 } {
    set orient MY
    set nominal [expr { [$die xMin] + $end_channel + $index * $pitch }]
  } else {
    set orient R0
    set nominal [expr { [$die xMax] - $end_channel - $width - (7 - $index) * $pitch }]
  }
  set x [on_track_origin $block $master $orient $nominal VERTICAL 0]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# gaps between neighbours
set previous [$die xMin]
foreach entry $slices {
  set box [[lindex $entry 1] getBBox]
  lappend gaps [format "%.3f" [expr { double([$box xMin] - $previous) / $dbu }]]
  set previous [$box xMax]
}
lappend gaps [format "%.3f" [expr { double([$die xMax] - $previous) / $dbu }]]
puts "gaps west to east (um): $gaps"
