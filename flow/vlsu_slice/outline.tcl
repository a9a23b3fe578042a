source [file join [file dirname [info script]] .. scan twin.tcl]

# outline from the netlist's area, with every flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# placement puts a buffer on every port but the clock
set buffer [$db findMaster $::env(SLICE_PORT_BUFFER)]
set ports [expr {[llength [$block getBTerms]] - 1}]
set cell_area [expr {$cell_area + $ports * [$buffer getWidth] * [$buffer getHeight] / $microns / $microns}]

set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
if {$site eq "NULL"} {
  foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
      break
    }
  }
}
set row_height [expr {[$site getHeight] / $microns}]
set site_width [expr {[$site getWidth] / $microns}]

# the core starts two rows in, so that rails and the row pattern stay on the tracks
set height $::env(SLICE_HEIGHT)
set margin_y [expr {2 * $row_height}]
set margin_x $::env(SLICE_MARGIN_X)
set rows [expr {int(($height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]

# The core is sized for the cell area that the layout will end with, which the clock tree, hold
# cells, repair and taps make larger than the netlist's by the growth that the settings give.
set utilization [expr {$::env(SLICE_UTILIZATION) / 100.0}]
set growth $::env(SLICE_AREA_GROWTH)
set final_area [expr {$growth * $cell_area + $macro_area}]
set core_width_needed [expr {$final_area / ($utilization * $core_height)}]

# The die is twice an M5 track wide, so that the centre line is an M5 track and a mirrored
# slice keeps its M5 tracks where an unmirrored one has them.
set m5_pitch [expr {[[[$db getTech] findLayer M5] getPitch] / $microns}]
set m5_offset $::env(SLICE_M5_OFFSET)
set centre [expr {$m5_offset + ceil(($core_width_needed / 2 + $margin_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
set width [expr {2 * $centre}]
set core_width [expr {floor(($width - 2 * $margin_x) / $site_width) * $site_width}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::report [format "outline: cells %.1f um2 with scan flops and port buffers, SRAMs %.1f um2, %.1f%% of a %.3f x %.3f um core" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $core_width $core_height]
utl::report [format "outline: with a growth of %.3f the cells end at %.1f um2, %.1f%% of the core" \
  $growth [expr {$growth * $cell_area}] [expr {100.0 * $final_area / ($core_width * $core_height)}]]
utl::report "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
