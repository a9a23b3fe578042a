set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corridor [expr {round($::env(SLICE_CORRIDOR) * $microns)}]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]

proc grid_coordinates {block layer} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

proc layer_pitch {block layer} {
  set coordinates [grid_coordinates $block $layer]
  return [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
}

# tracks in a range that keep one track clear of the supply straps on the layer
proc tracks_between {block layer low high} {
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend blocked [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        }
      }
    }
  }
  set pitch [layer_pitch $block $layer]
  set tracks {}
  foreach c [grid_coordinates $block $layer] {
    if {$c < $low || $c > $high} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$c + $pitch > [lindex $range 0] && $c - $pitch < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $c
    }
  }
  return $tracks
}

proc port_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set bit_name [$bterm getName]
    if {[string first $prefix $bit_name] == 0} {
      lappend bits [list [string range $bit_name [string length $prefix] end-1] $bit_name]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc put_pin {name layer x y} {
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_pin -pin_name $name -layer [$layer getName] -location [list [expr {$x / $microns}] [expr {$y / $microns}]] \
    -force_to_die_boundary
}

# ring bits keyed by field and slot, so that the same field of every slot sits together
proc field_major {near far slot_bits} {
  set keyed {}
  set index 0
  foreach near_bit $near far_bit $far {
    lappend keyed [list [expr {$index % $slot_bits}] [expr {$index / $slot_bits}] $near_bit $far_bit]
    incr index
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

# ring pin groups: an address-ring bit alone, or a data-ring bit with its inward twin
set groups {}
foreach {near far slot_bits} [list aring_outward_in aring_outward_out $::env(SLICE_ARING_SLOT_BITS) \
                                   aring_inward_out aring_inward_in $::env(SLICE_STATUS_BITS)] {
  foreach entry [field_major [port_bits $block $near] [port_bits $block $far] $slot_bits] {
    lappend groups [lrange $entry 2 3]
  }
}
foreach outward [field_major [port_bits $block dring_outward_in] [port_bits $block dring_outward_out] \
                   $::env(SLICE_DRING_SLOT_BITS)] \
        inward [field_major [port_bits $block dring_inward_out] [port_bits $block dring_inward_in] \
                  $::env(SLICE_DRING_SLOT_BITS)] {
  lappend groups [concat [lrange $outward 2 3] [lrange $inward 2 3]]
}

# M4 ends a track below the SRAMs, which cover it across the slice, and M6 below the corridor
set margin [expr {round(1.0 * $microns)}]
set sram_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set m4_tracks [tracks_between $block $m4 $margin [expr {$sram_bottom - 2 * [layer_pitch $block $m4]}]]
set m6_tracks [tracks_between $block $m6 $margin [expr {$height - $corridor - $margin}]]

# Sites of two neighbouring tracks at an even spacing on each layer, M4 and M6 interleaved,
# with at least one free track between sites. The spacing counts tracks, so that M4 with its
# finer pitch takes more sites per micron than M6. Over the SRAMs M6 is the only horizontal
# layer left to the slice's own wiring as well, so the sites there are spread wider.
proc pin_sites {block layer_tracks spacing band_low band_high stretch} {
  set sites {}
  foreach {layer tracks phase} $layer_tracks {
    set track_pitch [layer_pitch $block $layer]
    set step [expr {$spacing * $track_pitch}]
    set position 0
    set y [expr {[lindex $tracks 0] + $phase * $step}]
    while {$y < [lindex $tracks end]} {
      while {$position < [llength $tracks] - 1 && ([lindex $tracks $position] < $y
             || [lindex $tracks [expr {$position + 1}]] - [lindex $tracks $position] != $track_pitch)} {
        incr position
      }
      if {$position >= [llength $tracks] - 1} {
        break
      }
      lappend sites [list [lindex $tracks $position] [lindex $tracks [expr {$position + 1}]] $layer]
      incr position 3
      set y [expr {$y + ($y >= $band_low && $y <= $band_high ? $stretch : 1.0) * $step}]
    }
  }
  return [lsort -integer -index 0 $sites]
}

set sram_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set stretch $::env(SLICE_SRAM_BAND_PIN_SPACING)
set layer_tracks [list $m4 $m4_tracks 0.25 $m6 $m6_tracks 0.75]
set band [expr {min($sram_top, [lindex $m6_tracks end]) - $sram_bottom}]
set m4_pitch [layer_pitch $block $m4]
set m6_pitch [layer_pitch $block $m6]
set span [expr {double([lindex $m4_tracks end] - [lindex $m4_tracks 0]) / $m4_pitch
                + ([lindex $m6_tracks end] - [lindex $m6_tracks 0] - $band + $band / $stretch) / $m6_pitch}]
set spacing [expr {$span / [llength $groups]}]
set sites [pin_sites $block $layer_tracks $spacing $sram_bottom $sram_top $stretch]
while {[llength $sites] < [llength $groups]} {
  set spacing [expr {$spacing * 0.98}]
  if {$spacing < 3} {
    utl::error FLW 301 "no room for [llength $groups] ring pin groups on the side edges"
  }
  set sites [pin_sites $block $layer_tracks $spacing $sram_bottom $sram_top $stretch]
}
set spare [expr {double([llength $sites]) / [llength $groups]}]
set sites [lmap index [lsearch -all $groups *] {lindex $sites [expr {int($index * $spare)}]}]

foreach group $groups site $sites {
  lassign $group out_near out_far in_near in_far
  lassign $site y y_above layer
  put_pin $out_near $layer 0 $y
  put_pin $out_far $layer $width $y
  if {$in_near ne ""} {
    put_pin $in_near $layer 0 $y_above
    put_pin $in_far $layer $width $y_above
  }
}
utl::report [format "ring pins: %d groups, one every %.2f tracks (%.3f um on M4, %.3f um on M6)" \
  [llength $groups] $spacing [expr {$spacing * $m4_pitch / $microns}] [expr {$spacing * $m6_pitch / $microns}]]

# Pins of the north and south edges stand in a group centred on the slice, with two free
# tracks between neighbours, filled outwards from the centre line.
set m5_pitch [layer_pitch $block $m5]
set m5_tracks [tracks_between $block $m5 $margin [expr {$width - $margin}]]
set centre [expr {$width / 2}]
proc outwards {layer tracks first direction names y} {
  set spacing [expr {3 * [layer_pitch [ord::get_db_block] $layer]}]
  set last [expr {$first - $direction * $spacing}]
  set ordered [expr {$direction > 0 ? $tracks : [lreverse $tracks]}]
  set index 0
  foreach x $ordered {
    if {$index >= [llength $names]} {
      break
    }
    if {($x - $last) * $direction >= $spacing} {
      put_pin [lindex $names $index] $layer $x $y
      set last $x
      incr index
    }
  }
  if {$index < [llength $names]} {
    utl::error FLW 302 "no room for [llength $names] pins from the centre line"
  }
}

# north edge: clock on the centre line, reset and scan enable beside it, lane port either side
if {$centre ni $m5_tracks} {
  utl::error FLW 303 "the centre line is no free M5 track"
}
put_pin clk $m5 $centre $height
put_pin rst_n $m5 [expr {$centre - 4 * $m5_pitch}] $height
put_pin scan_en $m5 [expr {$centre + 4 * $m5_pitch}] $height
set load_pins [concat [port_bits $block lane_load_valid] [port_bits $block lane_load_ready] \
  [port_bits $block lane_load_error] [port_bits $block lane_load_data]]
set store_pins [concat [port_bits $block lane_store_valid] [port_bits $block lane_store_ready] \
  [port_bits $block lane_store_data]]
outwards $m5 $m5_tracks [expr {$centre - 7 * $m5_pitch}] -1 $load_pins $height
outwards $m5 $m5_tracks [expr {$centre + 7 * $m5_pitch}] 1 $store_pins $height

# south edge: bank requests on the near side, responses on the far side, scan and index pins at the ends
set request_pins {}
foreach port {bank_req_valid bank_req_ready bank_req_write bank_req_addr bank_req_data scan_in} {
  set request_pins [concat $request_pins [port_bits $block $port]]
}
set response_pins {}
foreach port {bank_rsp_valid bank_rsp_data slice_id scan_out} {
  set response_pins [concat $response_pins [port_bits $block $port]]
}
outwards $m5 $m5_tracks [expr {$centre - 2 * $m5_pitch}] -1 $request_pins 0
outwards $m5 $m5_tracks [expr {$centre + $m5_pitch}] 1 $response_pins 0

set unplaced [lmap bterm [$block getBTerms] {expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced] > 0} {
  utl::error FLW 304 "pins left unplaced: [lrange $unplaced 0 9]"
}
