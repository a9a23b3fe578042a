if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
  set libraries $::env(FAST_LIB_FILES)
  set slice_library $::env(TOP_FAST_SLICE_LIB)
} else {
  set libraries $::env(SLOW_LIB_FILES)
  set slice_library $::env(ADDITIONAL_LIBS)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
read_sdc $::env(TOP_FLOW_SDC)
source $::env(SET_RC_TCL)
# the router's own settings, its estimates among them
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}
if { [file exists $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef] } {
  read_spef $::env(RESULTS_DIR)/$::env(TOP_STAGE).spef
} elseif { [string match 5_* $::env(TOP_STAGE)] || [string match 6_* $::env(TOP_STAGE)] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set corner $::env(TOP_TRUNK_CORNER)

source [file join [file dirname [info script]] view_insertion.tcl]
set insertion [view_insertion $slice_library]

proc arrivals { title pins } {
  set latest ""
  set earliest ""
  set sum 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set sum [expr { $sum + $late }]
    set latest [expr { $latest eq "" ? $late : max($latest, $late) }]
    set earliest [expr { $earliest eq "" ? $late : min($earliest, $late) }]
  }
  set mean [expr { $sum / max(1, [llength $pins]) }]
  puts [format "%-34s %4d pins  mean %7.1f  earliest %7.1f  latest %7.1f  spread %5.1f ps" \
    $title [llength $pins] $mean $earliest $latest [expr { $latest - $earliest }]]
  return $mean
}

proc register_clock_pins { } {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if { [string match SDF* [get_property [get_lib_cells -of_objects $cell] name]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_of { pin } {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    return ""
  }
  return [get_property [lindex $clocks 0] name]
}

puts "corner $corner, slice tree from its view: $insertion ps"
puts [format "%-28s %10s %10s" pin "late ps" "early ps"]
set slice_pins {}
foreach name {trunk_0_1 trunk_2_3 trunk_4_5 trunk_6_7} {
  foreach pin [get_pins -of_objects [get_nets ${name}_clk] -filter "direction == input"] {
    lappend slice_pins $pin
    puts [format "%-28s %10.1f %10.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
}
set slice_mean [arrivals "slice clock pins" $slice_pins]
arrivals "pair buffer inputs" [get_pins {trunk_0_1/A trunk_2_3/A trunk_4_5/A trunk_6_7/A trunk_ring_west/A trunk_ring_east/A}]

# spine registers: the ring stops against a slice's registers, the rest against their mean
set ring {}
set spine {}
foreach pin [register_clock_pins] {
  if { [clock_of $pin] ne "clk" } {
    continue
  }
  if { [string match u_spine_* [get_full_name $pin]] } {
    lappend ring $pin
  } else {
    lappend spine $pin
  }
}
set ring_mean [arrivals "ring-stop registers" $ring]
set spine_mean [arrivals "other spine registers on clk" $spine]
puts [format "slice registers by their view: mean %.1f ps" [expr { $slice_mean + $insertion }]]
puts [format "ring stops against slice registers: %+.1f ps; other spine registers: %+.1f ps" \
  [expr { $ring_mean - $slice_mean - $insertion }] [expr { $spine_mean - $slice_mean - $insertion }]]
