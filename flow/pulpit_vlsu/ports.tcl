global rows row_levels taken site_width
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# free sites of every row, by row height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_levels [dict keys $rows]
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] eq "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free { y low high } {
  global taken
  if { ![dict exists $taken $y] } {
    return 1
  }
  foreach span [dict get $taken $y] {
    if { $low < [lindex $span 1] && $high > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

# the legal spot nearest to a point, nearest rows first
proc place_near { inst x y reach } {
  global rows row_levels taken site_width
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost $reach
  set levels [lsort -command [list apply {{y a b} { expr { abs($a - $y) - abs($b - $y) }}} $y] $row_levels]
  foreach row_y $levels {
    set dy [expr { abs($row_y - $y) }]
    if { $dy >= $best_cost } {
      break
    }
    foreach segment [dict get $rows $row_y] {
      lassign $segment low high orient
      if { $high - $low < $width } {
        continue
      }
      set start [expr { $low + (max(0, $x - $width / 2 - $low) / $site_width) * $site_width }]
      set start [expr { min($start, $high - $width) }]
      for { set step 0 } { $dy + $step * $site_width < $best_cost } { incr step } {
        foreach left [list [expr { $start - $step * $site_width }] [expr { $start + $step * $site_width }]] {
          if { $left < $low || $left + $width > $high } {
            continue
          }
          set cost [expr { abs($left + $width / 2 - $x) + $dy }]
          if { $cost < $best_cost && [is_free $row_y $left [expr { $left + $width }]] } {
            set best [list $left $row_y $orient]
            set best_cost $cost
          }
        }
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 21 "no free site within [um $reach] um of ([um $x], [um $y]) for [$inst getName]"
  }
  lassign $best left row_y orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
  dict lappend taken $row_y [list $left [expr { $left + $width }]]
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc slice_iterms { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getType] eq "BLOCK" } {
      lappend found $iterm
    }
  }
  return $found
}

set reach [expr { 40 * $row_height }]
set channel_reach [expr { round(1.0 * $dbu) }]

# one tie beside each tied slice pin
set tie_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match TIE* [$master getName]] } {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net eq "NULL" } {
    continue
  }
  set pins [slice_iterms $net]
  if { [llength $pins] == 0 } {
    continue
  }
  set others [expr { [llength [$net getITerms]] - 1 - [llength $pins] + [llength [$net getBTerms]] }]
  foreach pin $pins {
    if { $others == 0 && $pin eq [lindex $pins end] } {
      set tie $inst
      set tie_net $net
    } else {
      set name "tie_[[$pin getInst] getName]_[regsub -all {[][]} [[$pin getMTerm] getName] _]"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      $pin disconnect
      $pin connect $tie_net
    }
    # a pin on the slice's north or south edge is reached from the channel
    # beside the nearer side edge, since no row stands above or below a slice
    lassign [pin_centre $pin] x y
    set slice_box [[$pin getInst] getBBox]
    if { $x > [$slice_box xMin] && $x < [$slice_box xMax] } {
      if { $x - [$slice_box xMin] < [$slice_box xMax] - $x } {
        set x [expr { [$slice_box xMin] - $channel_reach }]
      } else {
        set x [expr { [$slice_box xMax] + $channel_reach }]
      }
    }
    place_near $tie $x $y $reach
    $tie setDoNotTouch 1
    incr tie_count
  }
}
utl::report "$tie_count slice pins tied by a cell of their own"

# A buffer on every port that switches; clocks get theirs from the tree.
# A port that meets a slice pin alone has none, and its net is kept from
# repair, since no row stands beside the pin.
set input_buffer [$db findMaster $::env(TOP_PORT_BUFFER)]
set output_buffer [$db findMaster $::env(TOP_OUTPUT_PORT_BUFFER)]
set clock_ports {}
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
set on_slice_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports } {
    continue
  }
  set constant 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      set constant 1
    }
  }
  if { $constant || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [llength [$net getITerms]] == 1 && [llength [slice_iterms $net]] == 1 } {
    $net setDoNotTouch 1
    incr on_slice_pins
    continue
  }
  set base "port_[regsub -all {[][]} $name _]"
  regsub {_$} $base {} base
  set master $output_buffer
  if { [$bterm getIoType] eq "INPUT" } {
    set master $input_buffer
  }
  set buffer [odb::dbInst_create $block $master $base]

  # the port keeps the net of its own name, and the cells move to a new one,
  # since a netlist writer takes a net that bears a port's name for the port
  set inner [odb::dbNet_create $block ${base}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr buffered
}
utl::report "$buffered ports buffered, $on_slice_pins over or under a slice pin without a buffer"

global_connect
