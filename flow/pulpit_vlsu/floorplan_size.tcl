set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] .. scan twin.tcl]

# slices and spine cells, each flop counted as its scan twin
set slices {}
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend slices $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [[ord::get_db] findMaster $twin]
  }
  set spine_area [expr { $spine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set masters [lsort -unique [lmap inst $slices { [$inst getMaster] getName }]]
if { [llength $slices] != 8 || [llength $masters] != 1 } {
  utl::error FLW 1 "expected eight instances of one hardened slice, found [llength $slices] of {$masters}"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr { double([$slice_master getWidth]) / $dbu }]
set slice_height [expr { double([$slice_master getHeight]) / $dbu }]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]

# The slices span the die's height, with the lane port on the north edge
# and the bank port on the south edge, so that the top's ports stand right
# over and under the slice pins. A gap at either edge is only for wires that
# must reach a slice pin from outside the slice, since its abstract blocks
# M1 to M5 over the whole slice and M6 below its corridor.
# The slices sit on the common pitch of their horizontal pin layers, so that
# those pins fall on the top's tracks.
set pitches {}
foreach mterm [$slice_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { [$layer getDirection] eq "HORIZONTAL" } {
        lappend pitches [$layer getPitch]
      }
    }
  }
}
set grid 1
foreach pitch [lsort -unique -integer $pitches] {
  set a $grid
  set b $pitch
  while { $b } {
    lassign [list $b [expr { $a % $b }]] a b
  }
  set grid [expr { $grid / $a * $pitch }]
}
set south_gap [expr { round($::env(TOP_SOUTH_GAP) * $dbu) }]
set north_gap [expr { round($::env(TOP_NORTH_GAP) * $dbu) }]
set slice_y [expr { int(ceil(double($south_gap) / $grid)) * $grid }]
set die_high [expr { $slice_y + [$slice_master getHeight] + $north_gap }]

# spine width from its cell area
set halo $::env(MACRO_ROWS_HALO_X)
set spine_core [expr { $spine_area / ($slice_height * $::env(TOP_SPINE_UTILIZATION)) }]
set spine_width [expr { ceil(($spine_core + 2 * $halo) / $site_width) * $site_width }]

set die_width [expr { 2 * $::env(TOP_END_CHANNEL_WIDTH) + 8 * $slice_width + 6 * $::env(TOP_CHANNEL_WIDTH) + $spine_width }]
set die_width [expr { ceil($die_width / $site_width) * $site_width }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width [expr { double($die_high) / $dbu }]]
set ::env(CORE_AREA) $::env(DIE_AREA)

puts [format "spine cell area %.1f um2, width %.3f um at %.0f%% utilization" \
  $spine_area $spine_width [expr { 100 * $::env(TOP_SPINE_UTILIZATION) }]]
puts [format "slice %.3f x %.3f um at y %.3f um, die %.3f x %.3f um, aspect %.2f" $slice_width $slice_height \
  [expr { double($slice_y) / $dbu }] $die_width [expr { double($die_high) / $dbu }] \
  [expr { $die_width * $dbu / $die_high }]]
