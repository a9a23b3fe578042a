# clock corridor: no slice M6 along the north edge
set block [ord::get_db_block]
set die [$block getDieArea]
set corridor [expr {round($::env(SLICE_CORRIDOR) * [$block getDbUnitsPerMicron])}]
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] [expr {[$die yMax] - $corridor}] [$die xMax] [$die yMax]
