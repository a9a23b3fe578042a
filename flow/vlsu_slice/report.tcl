source [file join [file dirname [info script]] liberty.tcl]
read_db $::env(SLICE_RESULTS)/3_place.odb
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells by threshold voltage, without taps
set counts {R 0 L 0 SL 0}
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "cells %d, area %.1f um2" $cells $area]
foreach flavour {R L SL} {
  puts [format "  %-2s %6d  %4.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}

report_wns
report_tns
report_worst_slack -min
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew}

# the router's own breakdown of the failing paths, where it has one
if {[info exists ::env(SLICE_PATH_REPORT)] && $::env(SLICE_PATH_REPORT) ne ""} {
  source $::env(SLICE_PATH_REPORT)
}
