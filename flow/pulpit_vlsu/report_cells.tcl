read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area by kind, the slices, taps and fillers left out
set area [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] \
       || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  if { [string match hold* $name] } {
    set kind "hold buffers"
  } elseif { [string match port_* $name] } {
    set kind "port buffers"
  } elseif { [string match trunk_* $name] || [string match clkbuf* $name] || [string match clkload* $name] } {
    set kind "clock tree"
  } elseif { [string match tie* $name] || [string match TIE* [$master getName]] } {
    set kind ties
  } else {
    set kind logic
  }
  set cell [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  dict incr count $kind
  dict set area $kind [expr { ([dict exists $area $kind] ? [dict get $area $kind] : 0.0) + $cell }]
}
set total 0.0
dict for {kind value} $area {
  set total [expr { $total + $value }]
}
foreach kind [lsort [dict keys $area]] {
  puts [format "%-14s %6d cells %9.1f um2 %5.1f%%" $kind [dict get $count $kind] [dict get $area $kind] \
    [expr { 100 * [dict get $area $kind] / $total }]]
}
puts [format "standard cells %9.1f um2" $total]
