# target of the specification, and the tolerance that the documents derive
set target 48.0
set tolerance $::env(TARGETS_UTILIZATION_TOLERANCE)

foreach lef $::env(TARGETS_LEFS) {
  read_lef $lef
}
if {![file readable $::env(TARGETS_SLICE_DEF)]} {
  puts "FAIL cannot read $::env(TARGETS_SLICE_DEF)"
  exit 2
}
read_def $::env(TARGETS_SLICE_DEF)
set block [ord::get_db_block]

# cells, taps and SRAMs over the core, without fill and decap
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
set microns [$block getDbUnitsPerMicron]
puts [format "slice core %.3f x %.3f um, cells and SRAMs %.1f um2" [expr {double([$core dx]) / $microns}] \
  [expr {double([$core dy]) / $microns}] [expr {$area / $microns / $microns}]]

set text [format "slice utilization %.1f%%, target %.0f%% within %.1f" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "PASS $text"
} else {
  puts "FAIL $text"
  exit 1
}
