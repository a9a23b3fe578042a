set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [$block getDbUnitsPerMicron]

# clock corridor: no slice M6 along the north edge
set die [$block getDieArea]
set corridor [expr {round($::env(SLICE_CORRIDOR) * $microns)}]
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] [expr {[$die yMax] - $corridor}] [$die xMax] [$die yMax]

# The SRAMs' M4 supply rails start one spacing behind their signal pins, so a via dropped onto a
# pin breaks M4 spacing to the rail, and the pins are reached on M4 from the side that they face.
# M5 is blocked over a strip along the pin side, short of the first strap of the SRAM's grid,
# since no wire there can reach a pin. Global routing otherwise ran the pins' nets down over the
# SRAM's edge.
set column [expr {round($::env(SLICE_SRAM_PIN_COLUMN) * $microns)}]
set m5 [$tech findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    odb::dbObstruction_create $block $m5 [expr {[$box xMax] - $column}] [$box yMin] [$box xMax] [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $column}] [$box yMax]
  }
}
