set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

# The data ring turns at slices 0 and 7: each outward output has its inward
# input one track above on the same layer. Two cuts on neighbouring tracks
# break the cut spacing, and metal may run only the right way on its
# tracks, so the router finds no way to join them. Each turn is drawn here
# in three legs outside the slice: from the lower pin up or down to a free
# track at least two tracks away, along it, and back to the upper pin, in
# columns of cuts two tracks apart. The nets are left out of routing.
set across [dict create M4 M5 M6 M7]
set cut_of [dict create M4 VIA45 M6 VIA67]

proc tracks { block layer direction } {
  set grid [$block findTrackGrid $layer]
  if { $direction eq "HORIZONTAL" } {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc overlaps { spans low high } {
  foreach span $spans {
    if { $low <= [lindex $span 1] && $high >= [lindex $span 0] } {
      return 1
    }
  }
  return 0
}

proc hbox { wire layer x_low x_high y } {
  set half [expr { [$layer getWidth] / 2 }]
  odb::dbSBox_create $wire $layer [expr { min($x_low, $x_high) }] [expr { $y - $half }] \
    [expr { max($x_low, $x_high) }] [expr { $y + $half }] NONE
}

proc vbox { wire layer x y_low y_high } {
  set half [expr { [$layer getWidth] / 2 }]
  odb::dbSBox_create $wire $layer [expr { $x - $half }] [expr { min($y_low, $y_high) }] \
    [expr { $x + $half }] [expr { max($y_low, $y_high) }] NONE
}

# turns and the other pins on each far edge, by slice and layer
set turns {}
set edge_pins [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if { ![dict exists $across [$layer getName]] } {
      continue
    }
    lassign [pin_centre $iterm] x y
    dict lappend edge_pins "[$inst getName] [$layer getName]" $y
    set iterms [$net getITerms]
    if { [llength $iterms] == 2 && [llength [$net getBTerms]] == 0 && [[lindex $iterms 0] getInst] eq $inst \
         && [[lindex $iterms 1] getInst] eq $inst && $iterm eq [lindex $iterms 0] } {
      lappend turns [list $net $inst $layer]
    }
  }
}

set plain [expr { [info exists ::env(TOP_TURNS_PLAIN)] && $::env(TOP_TURNS_PLAIN) }]
set drawn 0
set used_tracks [dict create]
set used_columns [dict create]
foreach turn $turns {
  lassign $turn net inst layer
  set name [$layer getName]
  set vertical [$tech findLayer [dict get $across $name]]
  set rows [tracks $block $layer HORIZONTAL]
  set columns [tracks $block $vertical VERTICAL]
  set slice_box [$inst getBBox]
  lassign [$net getITerms] first second
  lassign [pin_centre $first] first_x first_y
  lassign [pin_centre $second] second_x second_y
  if { $first_y > $second_y } {
    lassign [list $first $second] second first
    lassign [list $first_y $second_y] second_y first_y
  }
  set low [lsearch -exact -integer $rows $first_y]
  set high [lsearch -exact -integer $rows $second_y]
  if { $low < 0 || $high != $low + 1 } {
    utl::error FLW 41 "turn [$net getName] is not on two neighbouring tracks of $name"
  }

  # columns outward from the far edge, clear of the slice by the spacing to wide metal
  if { $first_x < ([$slice_box xMin] + [$slice_box xMax]) / 2 } {
    set edge [$slice_box xMin]
    set outward [lsort -integer -decreasing [lmap x $columns { expr { $x < $edge - 150 ? $x : [continue] } }]]
  } else {
    set edge [$slice_box xMax]
    set outward [lsort -integer [lmap x $columns { expr { $x > $edge + 150 ? $x : [continue] } }]]
  }
  # every other track, so that no two cuts stand in neighbouring columns
  set outward [lmap {x skip} [lrange $outward 0 end-2] { set x }]
  set pins [dict get $edge_pins "[$inst getName] $name"]
  set key "[$inst getName] $name"

  # a free track two or more away, and two columns whose spans are free
  set found ""
  foreach offset {-2 3 -3 4 -4 5 -5 6} {
    set middle [expr { $low + $offset }]
    if { $middle < 0 || $middle >= [llength $rows] } {
      continue
    }
    set middle_y [lindex $rows $middle]
    if { $middle_y in $pins } {
      continue
    }
    for { set near 0 } { $near + 1 < [llength $outward] && $found eq "" } { incr near } {
      set far [expr { $near + 1 }]
      set near_x [lindex $outward $near]
      set far_x [lindex $outward $far]
      set near_span [list [expr { min($low, $middle) - 1 }] [expr { max($low, $middle) + 1 }]]
      set far_span [list [expr { min($high, $middle) - 1 }] [expr { max($high, $middle) + 1 }]]
      set track_used [expr { [dict exists $used_tracks "$key $middle"] ? [dict get $used_tracks "$key $middle"] : {} }]
      set near_used [expr { [dict exists $used_columns "$key $near_x"] ? [dict get $used_columns "$key $near_x"] : {} }]
      set far_used [expr { [dict exists $used_columns "$key $far_x"] ? [dict get $used_columns "$key $far_x"] : {} }]
      if { [overlaps $track_used [expr { min($near_x, $far_x) - 200 }] [expr { max($near_x, $far_x) + 200 }]] } {
        continue
      }
      if { [overlaps $near_used {*}$near_span] || [overlaps $far_used {*}$far_span] } {
        continue
      }
      set found [list $middle $middle_y $near_x $far_x $near_span $far_span]
    }
    if { $found ne "" } {
      break
    }
  }
  if { $found eq "" } {
    utl::error FLW 42 "no free track or columns for turn [$net getName]"
  }
  lassign $found middle middle_y near_x far_x near_span far_span
  dict lappend used_tracks "$key $middle" [list [expr { min($near_x, $far_x) }] [expr { max($near_x, $far_x) }]]
  dict lappend used_columns "$key $near_x" $near_span
  dict lappend used_columns "$key $far_x" $far_span

  # lower pin to the near column, the free track to the far one, up to the
  # upper pin; special wires while the router runs, which leaves them be,
  # and plain wires at the end, which extraction reads
  set inside [expr { $edge == [$slice_box xMin] ? $edge + 40 : $edge - 40 }]
  set cut [$tech findVia [dict get $cut_of $name]]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { $plain } {
    $net clearSpecial
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
    odb::dbWireEncoder_newPath $encoder $layer ROUTED
    odb::dbWireEncoder_addPoint $encoder $inside $first_y
    odb::dbWireEncoder_addPoint $encoder $near_x $first_y
    odb::dbWireEncoder_addTechVia $encoder $cut
    odb::dbWireEncoder_addPoint $encoder $near_x $middle_y
    odb::dbWireEncoder_addTechVia $encoder $cut
    odb::dbWireEncoder_addPoint $encoder $far_x $middle_y
    odb::dbWireEncoder_addTechVia $encoder $cut
    odb::dbWireEncoder_addPoint $encoder $far_x $second_y
    odb::dbWireEncoder_addTechVia $encoder $cut
    odb::dbWireEncoder_addPoint $encoder $inside $second_y
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
  } else {
    set wire [odb::dbSWire_create $net ROUTED]
    hbox $wire $layer $inside $near_x $first_y
    odb::dbSBox_create $wire $cut $near_x $first_y NONE
    vbox $wire $vertical $near_x $first_y $middle_y
    odb::dbSBox_create $wire $cut $near_x $middle_y NONE
    hbox $wire $layer $near_x $far_x $middle_y
    odb::dbSBox_create $wire $cut $far_x $middle_y NONE
    vbox $wire $vertical $far_x $middle_y $second_y
    odb::dbSBox_create $wire $cut $far_x $second_y NONE
    hbox $wire $layer $inside $far_x $second_y
    $net setSpecial
  }
  incr drawn
}
utl::report "$drawn ring turns drawn beside their slices"
