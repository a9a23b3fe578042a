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
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
