set limit 10.0

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
if {![file readable $::env(TARGETS_TOP_DEF)]} {
  puts "FAIL cannot read $::env(TARGETS_TOP_DEF)"
  exit 2
}
read_def $::env(TARGETS_TOP_DEF)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# slices from west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vlsu_slice"} {
    lappend slices [list [[$inst getBBox] xMin] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
  puts "FAIL [llength $slices] slices placed, expected 8"
  exit 2
}

# channels between neighbours in each half; slices 3 and 4 have the spine between them
set failures 0
set widths {}
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  set left [lindex $slices $west]
  set right [lindex $slices $east]
  set width [expr {([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $microns}]
  lappend widths $width
  set text [format "channel %s to %s %.3f um" [$left getName] [$right getName] $width]
  if {$width < 0 || $width > $limit} {
    puts "FAIL $text"
    incr failures
  } else {
    puts "     $text"
  }
}
set spine [expr {([[[lindex $slices 4] getBBox] xMin] - [[[lindex $slices 3] getBBox] xMax]) / $microns}]
puts [format "     spine between [[lindex $slices 3] getName] and [[lindex $slices 4] getName] %.3f um" $spine]

set text [format "channels between slices %.3f to %.3f um, limit %.0f um" \
  [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $limit]
if {$failures} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
