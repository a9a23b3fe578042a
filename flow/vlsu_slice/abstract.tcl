set lef $::env(SLICE_VIEWS_DIR)/vlsu_slice.lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file

# the clock pin is a clock for the top's router and checks
if {![regsub {(PIN clk\s+DIRECTION INPUT ;\s+USE )SIGNAL ;} $text {\1CLOCK ;} text]} {
  utl::error FLW 501 "no clock pin clk in $lef"
}

# The obstructions of the pin layers leave an opening at every pin, as deep as the pin and as
# wide as the pin and its spacing on either side, so that the top's wires reach the pins on their
# own layer. M6 stays open in the clock corridor, where the top routes its trunk.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set corridor_bottom [expr {$height - round($::env(SLICE_CORRIDOR) * $microns)}]
set tech [[ord::get_db] getTech]

proc gaps {openings low high} {
  set pieces {}
  set start $low
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening from to
    if {$from > $start} {
      lappend pieces [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend pieces [list $start $high]
  }
  return $pieces
}

proc um {value} {
  global microns
  return [format %.3f [expr {double($value) / $microns}]]
}

set obstructions ""
foreach layer_name {M4 M5 M6} {
  set layer [$tech findLayer $layer_name]
  set clearance [$layer getSpacing]
  set top [expr {$layer_name eq "M6" ? $corridor_bottom : $height}]
  set openings {west {} east {} south {} north {}}
  set depth 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMin] <= 0} {
          dict lappend openings west [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          set depth [expr {max($depth, [$box xMax] + $clearance)}]
        } elseif {[$box xMax] >= $width} {
          dict lappend openings east [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
          set depth [expr {max($depth, $width - [$box xMin] + $clearance)}]
        } elseif {[$box yMin] <= 0} {
          dict lappend openings south [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
          set depth [expr {max($depth, [$box yMax] + $clearance)}]
        } else {
          dict lappend openings north [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
          set depth [expr {max($depth, $height - [$box yMin] + $clearance)}]
        }
      }
    }
  }
  set rects [list [list $depth $depth [expr {$width - $depth}] [expr {$top - ($top < $height ? 0 : $depth)}]]]
  foreach piece [gaps [dict get $openings west] 0 $top] {
    lappend rects [list 0 [lindex $piece 0] $depth [lindex $piece 1]]
  }
  foreach piece [gaps [dict get $openings east] 0 $top] {
    lappend rects [list [expr {$width - $depth}] [lindex $piece 0] $width [lindex $piece 1]]
  }
  foreach piece [gaps [dict get $openings south] 0 $width] {
    lappend rects [list [lindex $piece 0] 0 [lindex $piece 1] $depth]
  }
  if {$top == $height} {
    foreach piece [gaps [dict get $openings north] 0 $width] {
      lappend rects [list [lindex $piece 0] [expr {$height - $depth}] [lindex $piece 1] $height]
    }
  }
  append obstructions "    LAYER $layer_name ;\n"
  foreach rect $rects {
    append obstructions "     RECT  [join [lmap value $rect {um $value}] { }] ;\n"
  }
}

set start [string first "\n  OBS" $text]
set end [string first "\n  END\nEND vlsu_slice" $text]
if {$start < 0 || $end < 0} {
  utl::error FLW 502 "no obstructions in $lef"
}
set kept ""
set skip 0
foreach line [split [string range $text [expr {$start + 1}] $end] \n] {
  if {[regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
    set skip [expr {$layer_name in {M4 M5 M6}}]
  }
  if {!$skip && $line ne ""} {
    append kept "$line\n"
  }
}
set file [open $lef w]
puts -nonewline $file "[string range $text 0 $start]$kept$obstructions[string range $text [expr {$end + 1}] end]"
close $file
