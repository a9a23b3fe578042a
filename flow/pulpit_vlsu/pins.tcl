set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# A port that drives or reads one slice pin alone is drawn at the die's
# edge straight over or under that pin, on its layer and at its width and
# depth, and the router joins the two across the edge gap. Sign-off's
# extraction finds no wire on a port drawn on the pin itself, and fails the
# net as open.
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
set drawn 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set iterm [slice_pin $bterm]
  if { $iterm eq "" } {
    if { [regexp {^scan_(in|out)\[} [$bterm getName]] } {
      lappend spine_south $bterm
    } else {
      lappend spine_north $bterm
    }
    continue
  }
  set pin [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set slice_box [[$iterm getInst] getBBox]
  set depth [expr { [$pin yMax] - [$pin yMin] }]
  if { [$pin yMin] - [$slice_box yMin] > [$slice_box yMax] - [$pin yMax] } {
    set y [expr { [$die yMax] - $depth / 2.0 }]
  } else {
    set y [expr { [$die yMin] + $depth / 2.0 }]
  }
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list [um $x] [um $y]] \
    -pin_size [list [um [expr { [$pin xMax] - [$pin xMin] }]] [um $depth]]
  incr drawn
}
puts "$drawn ports drawn over or under their slice pins"

# spine ports on M5 tracks over the spine, clock in the middle, clear of
# the supply's via stacks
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

# The rows' via stacks to the supply straps come within a pin's depth of
# the die's edge, so ports keep clear of them.
proc supply_spans { side reach clearance } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set spans {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes [expr { [$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox] }]
        foreach box $boxes {
          if { [[$box getTechLayer] getName] ne "M5" } {
            continue
          }
          if { ($side eq "north" && [$box yMax] > [$die yMax] - $reach) \
               || ($side eq "south" && [$box yMin] < [$die yMin] + $reach) } {
            lappend spans [list [expr { [$box xMin] - $clearance }] [expr { [$box xMax] + $clearance }]]
          }
        }
      }
    }
  }
  return $spans
}

proc is_clear { x spans } {
  foreach span $spans {
    if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
      return 0
    }
  }
  return 1
}

# free tracks outward from the middle, every other track where they suffice
proc free_tracks { low high middle_track step spans before after } {
  foreach pitch [list [expr { 2 * $step }] $step] {
    set west {}
    for { set x [expr { $middle_track - $pitch }] } { $x >= $low && [llength $west] < $before } { incr x -$pitch } {
      if { [is_clear $x $spans] } {
        lappend west $x
      }
    }
    set east {}
    for { set x $middle_track } { $x <= $high && [llength $east] < $after } { incr x $pitch } {
      if { [is_clear $x $spans] } {
        lappend east $x
      }
    }
    if { [llength $west] == $before && [llength $east] == $after } {
      return [concat [lreverse $west] $east]
    }
  }
  return ""
}

proc place_row { bterms side low high middle_track step pin_width pin_depth anchor } {
  set die [[ord::get_db_block] getDieArea]
  set anchor_at [lsearch -exact [lmap bterm $bterms { $bterm getName }] $anchor]
  if { $anchor_at < 0 } {
    set anchor_at [expr { [llength $bterms] / 2 }]
  }
  set clearance [expr { 2 * $step }]
  set spans [supply_spans $side [expr { $pin_depth + $clearance }] $clearance]
  set tracks [free_tracks $low $high $middle_track $step $spans $anchor_at [expr { [llength $bterms] - $anchor_at }]]
  if { $tracks eq "" } {
    utl::error FLW 2 "[llength $bterms] ports do not fit on the spine's $side edge"
  }
  if { $side eq "north" } {
    set y [expr { [$die yMax] - $pin_depth / 2 }]
  } else {
    set y [expr { [$die yMin] + $pin_depth / 2 }]
  }
  foreach bterm $bterms x $tracks {
    place_pin -pin_name [$bterm getName] -layer M5 \
      -location [list [um $x] [um $y]] -pin_size [list [um $pin_width] [um $pin_depth]]
  }
}

place_row [interface_order $spine_north] north $spine_west $spine_east $middle_track $step $pin_width $pin_depth clk
place_row [interface_order $spine_south] south $spine_west $spine_east $middle_track $step $pin_width $pin_depth ""
puts "[llength $spine_north] spine ports on the north edge, [llength $spine_south] on the south edge"
