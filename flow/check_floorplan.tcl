# targets of the specification
set target_utilization 48.0
# placement adds repair buffers to the 48% that the outline is sized for
set utilization_tolerance 3.0
set chain_limit 500
set target_corridor 2.0
set top_layer M6
set sram_master fakeregfile_128x64

# the chain count is the RTL's
set package [open [file join [file dirname [info script]] .. rtl vlsu_pkg.sv]]
regexp {SLICE_SCAN_CHAINS = ([0-9]+);} [read $package] -> target_chains
close $package

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# flow settings, where an outline variant's file overrides the base file before it
set settings {}
foreach path $::env(SLICE_CONFIG) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
}
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from the flow"
    return ""
  }
  return [dict get $settings $name]
}

if {[setting SLICE_UTILIZATION] != $target_utilization} {
  fail "utilization setting [setting SLICE_UTILIZATION], target $target_utilization"
}
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "top routing layer [setting MAX_ROUTING_LAYER], target $top_layer"
}
if {[setting SLICE_CORRIDOR] < $target_corridor} {
  fail "corridor setting [setting SLICE_CORRIDOR] um, target $target_corridor um"
}
if {[setting SLICE_SCAN_CHAIN_LIMIT] > $chain_limit} {
  fail "chain limit setting [setting SLICE_SCAN_CHAIN_LIMIT], target $chain_limit"
}

# placed design
foreach lef $::env(SLICE_LEFS) {
  read_lef $lef
}
read_def $::env(SLICE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die xMax]
set height [$die yMax]
set corridor_bottom [expr {$height - round($target_corridor * $microns)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [expr {$width / $microns}] [expr {$height / $microns}] \
  [expr {[$core dx] / $microns}] [expr {[$core dy] / $microns}]]
if {[setting SLICE_HEIGHT] ne "" && $height != round([setting SLICE_HEIGHT] * $microns)} {
  fail [format "die %.3f um high, the outline's setting %s um" [expr {$height / $microns}] [setting SLICE_HEIGHT]]
}

# utilization: cells, taps and SRAMs over the core
set area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]

# The outline keeps room for the cells to grow by the factor that the settings give, so the placed
# design fills that much less of the core.
set growth [setting SLICE_AREA_GROWTH]
if {$growth eq ""} {
  set growth 1.0
}
set cell_area [expr {$area - $macro_area}]
set placed_target [expr {$target_utilization * $area / ($growth * $cell_area + $macro_area)}]
if {abs($utilization - $placed_target) > $utilization_tolerance} {
  fail [format "utilization %.1f%%, target %.1f%% within %.1f (%.1f%% with a growth of %s)" \
    $utilization $placed_target $utilization_tolerance $target_utilization $growth]
} else {
  pass [format "utilization %.1f%%, target %.1f%% for a growth of %s" $utilization $placed_target $growth]
}
if {$unplaced > 0} {
  fail "$unplaced instances unplaced"
}

# SRAMs: northern third, either side of the centre line, pins facing each other
set memories [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
if {[llength $memories] != 2} {
  fail "[llength $memories] SRAMs, expected 2"
}
set sram_bottom $height
foreach inst $memories {
  set box [$inst getBBox]
  set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
  set west [expr {[$box xMin] + [$box xMax] < $width}]
  set side [expr {$west ? "west" : "east"}]
  # the macro's pins are on its own west edge, so MY turns them east
  set facing [expr {$west ? "MY" : "R0"}]
  set name [$inst getName]
  if {[$inst getOrient] ne $facing} {
    fail "SRAM $name on the $side side is [$inst getOrient], its pins must face the centre line ($facing)"
  } elseif {[$box yMin] < [$core yMin] + 2 * [$core dy] / 3} {
    fail "SRAM $name lies below the northern third"
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "SRAM $name leaves the core"
  } elseif {($west && [$box xMax] > $width / 2) || (!$west && [$box xMin] < $width / 2)} {
    fail "SRAM $name covers the centre line"
  } else {
    pass [format "SRAM %s on the %s side at (%.3f, %.3f), %s" $name $side \
      [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] [$inst getOrient]]
  }
  if {[string match *skew* $name] != $west} {
    fail "SRAM $name on the $side side: the skew buffer goes on the near (west) side, the store buffer on the far side"
  }
}

# legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: [string trim $message]"
} else {
  pass "placement legal"
}

# every macro inside the die, on the manufacturing grid and on the rows, and clear of every other instance
set manufacturing_grid [expr {round([$tech getManufacturingGrid])}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
lassign [$row getOrigin] row_x row_y
foreach macro [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] {
  set box [$macro getBBox]
  set name [$macro getName]
  set faults 0
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name reaches outside the die"
    incr faults
  }
  lassign [$macro getLocation] x y
  if {$x % $manufacturing_grid != 0 || $y % $manufacturing_grid != 0} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
    incr faults
  }
  if {($x - $row_x) % $site_width != 0 || ($y - $row_y) % $row_height != 0} {
    fail "macro $name at ($x, $y) is off the site and row grid"
    incr faults
  }
  set overlaps {}
  foreach other [$block getInsts] {
    if {$other eq $macro || ![$other isPlaced]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      lappend overlaps [$other getName]
    }
  }
  if {[llength $overlaps] > 0} {
    fail "macro $name overlaps [llength $overlaps] instances, among them [lrange $overlaps 0 2]"
    incr faults
  }
  if {$faults == 0} {
    pass "macro $name inside the die, on the grid and clear of other instances"
  }
}

# both supply nets joined from every cell to the pins
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    fail "supply net $supply is not connected: [string trim $message]"
  } else {
    pass "supply net $supply connected"
  }
}

# pins
proc pin_box {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pin_y {bterm} {
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2}]
}
proc edge_of {bterm} {
  global width height
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {$x0 <= 0} {
    return west
  } elseif {$x1 >= $width} {
    return east
  } elseif {$y0 <= 0} {
    return south
  } elseif {$y1 >= $height} {
    return north
  }
  return inside
}

set wrong_side 0
set wrong_layer 0
set in_corridor 0
set m4_over_sram 0
set layer_count {M4 0 M6 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name on [[$box getTechLayer] getName], expected $top_layer"
        }
        if {[$box yMax] > $corridor_bottom} {
          incr in_corridor
        }
      }
    }
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  set edge [edge_of $bterm]
  if {[regexp {^(aring|dring)_(outward_in|inward_out)} $name]} {
    set expected west
    set layers {M4 M6}
  } elseif {[regexp {^(aring|dring)_(outward_out|inward_in)} $name]} {
    set expected east
    set layers {M4 M6}
  } elseif {[regexp {^(lane_|clk$|rst_n$|scan_en$)} $name]} {
    set expected north
    set layers {M5}
  } else {
    set expected south
    set layers {M5}
  }
  if {$edge ne $expected} {
    if {$wrong_side < 5} {
      fail "pin $name on the $edge edge, expected $expected"
    }
    incr wrong_side
  }
  if {$layer ni $layers} {
    if {$wrong_layer < 5} {
      fail "pin $name on $layer, expected [join $layers { or }]"
    }
    incr wrong_layer
  }
  if {$layer eq "M6" && $y1 > $corridor_bottom} {
    incr in_corridor
  }
  if {$layer eq "M4" && $y1 > $sram_bottom} {
    incr m4_over_sram
  }
  if {[dict exists $layer_count $layer]} {
    dict incr layer_count $layer
  }
}
if {$wrong_side == 0 && $wrong_layer == 0} {
  pass "every pin on its edge and layer ([dict get $layer_count M4] on M4, [dict get $layer_count M6] on M6)"
}
if {$m4_over_sram > 0} {
  fail "$m4_over_sram ring pins on M4 beside the SRAMs, where only M6 can leave the edge"
}
if {[dict get $layer_count M4] == 0 || [dict get $layer_count M6] == 0} {
  fail "ring pins do not use both M4 and M6"
}

# every pin inside the die, and no two pins on one spot
set outside 0
set boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_box $bterm] layer x0 y0 x1 y1
  if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
    incr outside
  }
  lappend boxes [list $layer [edge_of $bterm] $x0 $y0 $x1 $y1 [$bterm getName]]
}
set overlaps 0
foreach edge {west east north south} {
  set index [expr {$edge in {west east} ? 3 : 2}]
  foreach layer {M4 M5 M6} {
    set previous {}
    foreach box [lsort -integer -index $index [lsearch -all -inline -regexp $boxes "^$layer $edge "]] {
      if {$previous ne "" && [lindex $box $index] < [lindex $previous [expr {$index + 2}]]} {
        if {$overlaps < 5} {
          fail "pins [lindex $previous 6] and [lindex $box 6] overlap on $layer"
        }
        incr overlaps
      }
      set previous $box
    }
  }
}
if {$outside > 0} {
  fail "$outside pins reach outside the die"
}
if {$outside == 0 && $overlaps == 0} {
  pass "every pin inside the die and clear of the others"
}

# centre line pins
foreach name {clk rst_n scan_en} {
  lassign [pin_box [$block findBTerm $name]] layer x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2 - $width / 2) > $microns} {
    fail "pin $name is [expr {abs(($x0 + $x1) / 2 - $width / 2) / $microns}] um off the centre line"
  }
  if {$name eq "clk" && ($x0 + $x1) != $width} {
    fail "pin clk is not on the centre line"
  }
}

# a bit keeps its y across the slice, and its inward twin sits one track above
set misaligned 0
set twins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(aring|dring)_(outward|inward)_in(\[\d+\])$} $name -> ring leg bit]} {
    continue
  }
  set partner [$block findBTerm "${ring}_${leg}_out$bit"]
  if {$partner eq "NULL" || [pin_y $bterm] != [pin_y $partner]} {
    incr misaligned
  }
  if {$ring eq "dring" && $leg eq "outward"} {
    set twin [$block findBTerm "dring_inward_in$bit"]
    set layer [$tech findLayer [lindex [pin_box $bterm] 0]]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridY]
    set index [lsearch -integer -sorted $tracks [pin_y $bterm]]
    if {$index < 0 || [lindex [pin_box $twin] 0] ne [$layer getName]
        || [pin_y $twin] != [lindex $tracks [expr {$index + 1}]]} {
      incr twins
    }
  }
}
if {$misaligned > 0} {
  fail "$misaligned ring bits change their y across the slice"
} else {
  pass "every ring bit at one y on both edges"
}
if {$twins > 0} {
  fail "$twins data-ring bits whose inward twin is not one track above"
} else {
  pass "every data-ring inward twin one track above its outward bit"
}

# clock corridor
set blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= 0 && [$box xMax] >= $width
      && [$box yMin] <= $corridor_bottom && [$box yMax] >= $height} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no M6 routing blockage over the corridor"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMax] > $corridor_bottom} {
        incr in_corridor
      }
    }
  }
}
if {$in_corridor > 0} {
  fail "$in_corridor M6 shapes in the corridor"
} elseif {$blocked} {
  pass "corridor free of M6 pins and straps, and blocked for routing"
}

# routing layers
set top_number [[$tech findLayer $top_layer] getRoutingLevel]
set too_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
        incr too_high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr too_high
      }
    }
  }
}
if {$too_high > 0} {
  fail "$too_high shapes above $top_layer"
} else {
  pass "nothing routed above $top_layer"
}

# scan chains
# the repairs also take the clock inverters (CKINVDC) for data
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINVDC|HB[0-9])x} [[$inst getMaster] getName]]
}
proc is_inverter {inst} {
  return [regexp {^(INV|CKINVDC)x} [[$inst getMaster] getName]]
}

# input pins fed by a net through buffers and inverters, each with the number of inversions on the way
proc loads {net {inversions 0}} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set result [concat $result [loads $output [expr {$inversions + [is_inverter $inst]}]]]
        }
      } else {
        lappend result [list $iterm $inversions]
      }
    }
  }
  return $result
}
# the port behind a net, through buffers and clock gates, or ""
proc source_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc ports_reached {net} {
  set result [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set result [concat $result [ports_reached [[$inst findITerm Y] getNet]]]
    }
  }
  return $result
}

set scan_flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    fail "plain flop [$inst getName] ($master) left in the design"
  } elseif {[regexp {^ICG} $master]} {
    lappend clock_gates $inst
  }
}

set enable_pins {}
foreach load [loads [[$block findBTerm scan_en] getNet]] {
  lassign $load iterm inversions
  if {$inversions % 2 == 0} {
    dict set enable_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
  }
}
set enable_missing 0
foreach name [dict keys $scan_flops] {
  if {![dict exists $enable_pins $name/SE]} {
    incr enable_missing
  }
}
foreach gate $clock_gates {
  if {![dict exists $enable_pins [$gate getName]/SE]} {
    fail "clock gate [$gate getName] has its test enable off scan_en"
  }
}
if {$enable_missing > 0} {
  fail "$enable_missing scan flops whose SE is not on scan_en"
} else {
  pass "scan_en reaches all [dict size $scan_flops] scan flops and [llength $clock_gates] clock gates"
}

set chains 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  incr chains
  set length 0
  set last ""
  set net [$bterm getNet]
  while {1} {
    set next ""
    foreach load [loads $net] {
      set iterm [lindex $load 0]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name]} {
      fail "chain $chain runs into $name a second time"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {[source_port [[$next findITerm CLK] getNet]] ne "clk"} {
      fail "chain $chain holds $name, which is not on clk"
    }
  }
  set ends_at_port 0
  foreach load [loads $net] {
    set output [[[lindex $load 0] getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && "scan_out\[$chain\]" in [ports_reached [$output getNet]]} {
      set ends_at_port 1
    }
  }
  if {!$ends_at_port} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {$last ne "" && [source_port [[$last findITerm D] getNet]] ne ""} {
    fail "chain $chain ends on [$last getName], which takes a port straight into D"
  }
  if {$length > $chain_limit} {
    fail "chain $chain holds $length flops, over $chain_limit"
  }
  set longest [expr {max($longest, $length)}]
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
if {$chains != $target_chains} {
  fail "$chains scan chains, target $target_chains"
}
if {$unstitched > 0} {
  fail "$unstitched scan flops on no chain"
}
if {$chains == $target_chains && $unstitched == 0 && $longest <= $chain_limit} {
  pass "$chains scan chains, longest $longest flops"
}

# clock gates stay on clk as well
foreach gate $clock_gates {
  if {[source_port [[$gate findITerm CLK] getNet]] ne "clk"} {
    fail "clock gate [$gate getName] is not on clk"
  }
}

puts "$failures failures"
if {$failures > 0} {
  exit 1
}
