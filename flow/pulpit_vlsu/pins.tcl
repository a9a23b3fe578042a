set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# a port that drives or reads one slice pin sits straight above or below it
proc slice_pin { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set iterm [lindex $iterms 0]
  if { [[[$iterm getInst] getMaster] getType] ne "BLOCK" } {
    return ""
  }
  return $iterm
}

set spine_north {}
set spine_south {}
foreach bterm [$block getBTerms] {
  set iterm [slice_pin $bterm]
  if { $iterm eq "" } {
    if { [regexp {^scan_(in|out)\[} [$bterm getName]] } {
      lappend spine_south $bterm
    } else {
      lappend spine_north $bterm
    }
    continue
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  if { [$inst getOrient] eq "MY" } {
    set x [expr { [$box xMax] - ([$shape xMin] + [$shape xMax]) / 2 }]
  } else {
    set x [expr { [$box xMin] + ([$shape xMin] + [$shape xMax]) / 2 }]
  }
  set pin_width [expr { [$shape xMax] - [$shape xMin] }]
  set pin_depth [expr { [$shape yMax] - [$shape yMin] }]
  if { [$shape yMin] > [[$inst getMaster] getHeight] / 2 } {
    set y [expr { [$die yMax] - $pin_depth / 2 }]
  } else {
    set y [expr { [$die yMin] + $pin_depth / 2 }]
  }
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list [um $x] [um $y]] -pin_size [list [um $pin_width] [um $pin_depth]]
}

# spine ports on M5 tracks over the spine, clock in the middle
set spine_west 0
set spine_east [$die xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set spine_west [expr { max($spine_west, [$box xMax]) }]
  } else {
    set spine_east [expr { min($spine_east, [$box xMin]) }]
  }
}
set layer [$tech findLayer M5]
lassign [[$block findTrackGrid $layer] getGridPatternX 0] first count step
set pin_width [$layer getWidth]
set pin_depth [expr { 5 * $pin_width }]
set middle [expr { ($spine_west + $spine_east) / 2 }]
set middle_track [expr { $first + (($middle - $first) / $step) * $step }]

proc interface_order { bterms } {
  set order {}
  foreach prefix {seq_ clk rst_n scan_en reg_} {
    foreach bterm $bterms {
      if { [string match $prefix* [$bterm getName]] && [lsearch -exact $order $bterm] < 0 } {
        lappend order $bterm
      }
    }
  }
  foreach bterm $bterms {
    if { [lsearch -exact $order $bterm] < 0 } {
      lappend order $bterm
    }
  }
  return $order
}

proc place_row { bterms side span middle_track step pin_width pin_depth anchor } {
  set die [[ord::get_db_block] getDieArea]
  set anchor_at [lsearch -exact [lmap bterm $bterms { $bterm getName }] $anchor]
  if { $anchor_at < 0 } {
    set anchor_at [expr { [llength $bterms] / 2 }]
  }
  set reach [expr { max($anchor_at, [llength $bterms] - $anchor_at) + 1 }]
  set spacing [expr { min(2, $span / 2 / $step / $reach) * $step }]
  if { $spacing < $step } {
    utl::error FLW 2 "[llength $bterms] ports do not fit on the spine's $side edge"
  }
  if { $side eq "north" } {
    set y [expr { [$die yMax] - $pin_depth / 2 }]
  } else {
    set y [expr { [$die yMin] + $pin_depth / 2 }]
  }
  set position 0
  foreach bterm $bterms {
    set x [expr { $middle_track + ($position - $anchor_at) * $spacing }]
    place_pin -pin_name [$bterm getName] -layer M5 \
      -location [list [um $x] [um $y]] -pin_size [list [um $pin_width] [um $pin_depth]]
    incr position
  }
}

place_row [interface_order $spine_north] north [expr { $spine_east - $spine_west }] $middle_track $step $pin_width $pin_depth clk
place_row [interface_order $spine_south] south [expr { $spine_east - $spine_west }] $middle_track $step $pin_width $pin_depth ""
puts "[llength $spine_north] spine ports on the north edge, [llength $spine_south] on the south edge"
