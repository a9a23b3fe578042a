source [file join [file dirname [info script]] liberty.tcl]
source $::env(SLICE_HOOKS_TCL)
set stage [expr {[info exists ::env(SLICE_STAGE)] ? $::env(SLICE_STAGE) : "3_place"}]
read_db $::env(SLICE_RESULTS)/$stage.odb

# port budgets count from the mean arrival once the tree stands
set tree [regexp {^[4-6]_} $stage]
set ::clock_tree_built $tree
read_sdc $::env(SLICE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and clocks as far as the stage has them
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  flow_extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
puts "stage $stage, corner $::env(SLICE_CORNER), [expr {$routed ? "extracted" : "estimated"}] parasitics, [expr {$tree ? "propagated" : "ideal"}] clocks"

# cells by threshold voltage, without taps, fill and hold buffers apart
set counts {R 0 L 0 SL 0}
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [$block dbuAreaToMicrons [expr {[$master getWidth] * [$master getHeight]}]]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "cells %d, area %.1f um2" $cells $area]
foreach flavour {R L SL} {
  puts [format "  %-2s %6d  %4.1f%%" $flavour [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts [format "hold buffers %d, %.1f um2, %.2f%% of the cell area" $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

# clock arrival at every register and SRAM clock pin, from the slice clock pin; all_registers
# names one clock pin of each SRAM, so the SRAMs' pins are added by name
if {$tree} {
  set source [get_property [get_ports clk] arrival_max_rise]
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          dict set clock_pins [get_full_name $pin] $pin
        }
      }
    }
  }
  set latencies {}
  set slews {}
  foreach pin [dict values $clock_pins] {
    lappend latencies [expr {[get_property $pin arrival_max_rise] - $source}]
    lappend slews [get_property $pin slew_max_rise]
  }
  set latencies [lsort -real $latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock pins %d: latency %.1f to %.1f ps, mean %.1f, window %.1f; slew at most %.1f ps" \
    [llength $latencies] [lindex $latencies 0] [lindex $latencies end] $mean \
    [expr {[lindex $latencies end] - [lindex $latencies 0]}] [tcl::mathfunc::max {*}$slews]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          puts [format "  %s: %.1f ps" [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $source}]]
        }
      }
    }
  }
  report_clock_skew
  report_clock_skew -hold
}

report_wns
report_tns
report_worst_slack -min
report_tns -min
report_clock_min_period
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew}
report_checks -path_delay min -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the router's own breakdown of the failing paths, where it has one
if {[info exists ::env(SLICE_PATH_REPORT)] && $::env(SLICE_PATH_REPORT) ne ""} {
  source $::env(SLICE_PATH_REPORT)
}
