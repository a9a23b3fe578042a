# both SRAMs in the northern third, either side of the centre line, pins facing each other
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $microns}]
set core_top [expr {[$core yMax] / $microns}]
set centre [expr {[[$block getDieArea] xMax] / 2 / $microns}]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [expr {[[$row getSite] getWidth] / $microns}]
set halo [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
set gap $::env(SLICE_SRAM_GAP)

# a macro on a multiple of both the row height and the M4 pitch has its pins on M4 tracks
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set a $row_height
set b $m4_pitch
while {$b > 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set step [expr {$row_height * $m4_pitch / $a / $microns}]

# whether a vertical track of both M3 and M5 passes through a pin column placed at x, away from its edges
proc tracks_cross {x pin_left pin_right} {
  set block [ord::get_db_block]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set margin 0.006
  foreach layer {M3 M5} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set found 0
    foreach x_track [$grid getGridX] {
      set track [expr {$x_track / $microns}]
      if {$track >= $x + $pin_left + $margin && $track <= $x + $pin_right - $margin} {
        set found 1
        break
      }
    }
    if {!$found} {
      return 0
    }
  }
  return 1
}

set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
if {[llength $memories] != 2} {
  utl::error FLW 201 "expected two SRAMs, found [llength $memories]"
}

# the skew buffer feeds the lane's load data and goes on the near side, the store buffer on the far side
set skew [lsearch -all -inline -glob [lmap inst $memories {$inst getName}] *skew*]
if {[llength $skew] != 1} {
  utl::error FLW 202 "no single SRAM instance of the skew buffer among the SRAMs"
}

foreach inst $memories {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $microns}]
  set height [expr {[$master getHeight] / $microns}]
  set y [expr {floor(($core_top - $halo - $height) / $step) * $step}]
  if {[$inst getName] in $skew} {
    set x [expr {$centre - $gap / 2 - $width}]
    set orientation MY
  } else {
    set x [expr {$centre + $gap / 2}]
    set orientation R0
  }
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]

  # the nearest site at which an M3 and an M5 track run through the pins, so that vias land on them
  set pin_left $width
  set pin_right 0.0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          set pin_left [expr {min($pin_left, [$box xMin] / $microns)}]
          set pin_right [expr {max($pin_right, [$box xMax] / $microns)}]
        }
      }
    }
  }
  if {$orientation eq "MY"} {
    lassign [list [expr {$width - $pin_right}] [expr {$width - $pin_left}]] pin_left pin_right
  }
  set best ""
  for {set offset 0} {$offset <= 20 && $best eq ""} {incr offset} {
    foreach candidate [list [expr {$x - $offset * $site_width}] [expr {$x + $offset * $site_width}]] {
      if {$best eq "" && [tracks_cross $candidate $pin_left $pin_right]} {
        set best $candidate
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 203 "no site near x = $x puts an M3 and an M5 track through the pins of [$inst getName]"
  }
  set x $best
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
