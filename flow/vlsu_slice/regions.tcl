source [file join [file dirname [info script]] .. scan twin.tcl]

# Each ring register stands in a band along the edge where its leg enters, so that a hop is the
# register, the wire across the slice and the channel, and the next slice's input logic.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc register_behind {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)x} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

foreach {side ports} {west {aring_outward_out dring_outward_out} east {aring_inward_out dring_inward_out}} {
  set registers {}
  set area 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[lsearch -exact [lmap port $ports {string first "$port\[" $name}] 0] < 0} {
      continue
    }
    set register [register_behind [$bterm getNet]]
    if {$register ne "" && $register ni $registers} {
      lappend registers $register
      set master [$register getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }

  set row [lindex [$block getRows] 0]
  set site [[$row getSite] getWidth]
  set width [expr {int(ceil($area / $::env(SLICE_RING_REGION_FILL) / [$core dy] / $site)) * $site}]
  set region [odb::dbRegion_create $block ring_$side]
  $region setRegionType INCLUSIVE
  if {$side eq "west"} {
    set band_edge($side) [expr {[$core xMin] + $width}]
    odb::dbBox_create $region [$core xMin] [$core yMin] $band_edge($side) [$core yMax]
  } else {
    set band_edge($side) [expr {[$core xMax] - $width}]
    odb::dbBox_create $region $band_edge($side) [$core yMin] [$core xMax] [$core yMax]
  }
  foreach register $registers {
    $region addInst $register
  }
  utl::report [format "ring registers: %d in a band of %.3f um along the %s edge" \
    [llength $registers] [$block dbuToMicrons $width] $side]
}

# Beside the SRAMs only M6 is left to cross them, and logic placed behind an SRAM, away from its
# pins, reaches its partners over it. A partial blockage between each SRAM's back and the ring band
# keeps most such logic below the SRAMs or between them, where every layer is free.
set halo [expr {round($::env(SLICE_SHADOW_MARGIN) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set left $band_edge(west)
    set right [expr {[$box xMin] - $halo}]
  } else {
    set left [expr {[$box xMax] + $halo}]
    set right $band_edge(east)
  }
  set blockage [odb::dbBlockage_create $block $left [expr {[$box yMin] - $halo}] $right [$core yMax]]
  $blockage setMaxDensity $::env(SLICE_SHADOW_DENSITY)
  $blockage setSoft
  utl::report [format "SRAM shadow: %s, %.3f um wide behind the SRAM, at most %s%% full" [$inst getName] \
    [$block dbuToMicrons [expr {$right - $left}]] $::env(SLICE_SHADOW_DENSITY)]
}

# The registers pull towards the far ends of their wires and pile against the band's inner wall,
# right where every ring bit and every net into the band crosses it. A partial blockage on a
# strip along each wall spreads them over the band.
set strip [expr {round($::env(SLICE_RING_WALL_WIDTH) * [$block getDbUnitsPerMicron] / 2)}]
foreach side {west east} {
  set blockage [odb::dbBlockage_create $block [expr {$band_edge($side) - $strip}] [$core yMin] \
    [expr {$band_edge($side) + $strip}] [$core yMax]]
  $blockage setMaxDensity $::env(SLICE_RING_WALL_DENSITY)
  $blockage setSoft
  utl::report [format "ring band wall: %s, %.3f um at most %s%% full" $side \
    [$block dbuToMicrons [expr {2 * $strip}]] $::env(SLICE_RING_WALL_DENSITY)]
}

# Where the 8-input multiplexer cells (AO332, OA332, OA331) of the bank queue's entries cluster,
# they bring more pins to a gcell than its tracks carry, and the global route's last edges over
# capacity lie on them. Padding on either side of those cells spreads them.
if {$::env(SLICE_DENSE_PADDING) > 0} {
  set dense [get_lib_cells $::env(SLICE_DENSE_MASTERS)]
  set_placement_padding -masters $dense -left $::env(SLICE_DENSE_PADDING) -right $::env(SLICE_DENSE_PADDING)
  utl::report [format "dense cells: %d masters padded by %s sites a side" [llength $dense] $::env(SLICE_DENSE_PADDING)]
}
