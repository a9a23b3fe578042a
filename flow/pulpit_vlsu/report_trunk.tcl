if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
  set libraries $::env(TOP_FAST_LIB_FILES)
} else {
  set libraries $::env(LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
read_sdc $::env(TOP_FLOW_SDC)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set_propagated_clock [get_clocks clk]

proc arrivals { title pins } {
  set latest ""
  set earliest ""
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "%-28s %10.1f %10.1f" [get_full_name $pin] $late $early]
    set latest [expr { $latest eq "" ? $late : max($latest, $late) }]
    set earliest [expr { $earliest eq "" ? $late : min($earliest, $late) }]
  }
  puts [format "%s at the %s corner: latest %.1f ps, spread %.1f ps" \
    $title $::env(TOP_TRUNK_CORNER) $latest [expr { $latest - $earliest }]]
}

# inputs of the pair buffers and of their copies for the ring stops, which
# the slices' clock pin loads do not change
puts [format "%-28s %10s %10s" pin "late ps" "early ps"]
set pair_inputs {}
foreach name {trunk_0_1 trunk_2_3 trunk_4_5 trunk_6_7 trunk_ring_west trunk_ring_east} {
  lappend pair_inputs [get_pins $name/A]
}
arrivals "pair buffer inputs" $pair_inputs

# slice clock pins
set slice_pins {}
foreach name {trunk_0_1 trunk_2_3 trunk_4_5 trunk_6_7} {
  lappend slice_pins {*}[get_pins -of_objects [get_nets ${name}_clk] -filter "direction == input"]
}
arrivals "slice clock pins" $slice_pins
puts [format "slice clock pin load %.1f fF" [get_property [lindex [get_lib_pins */vlsu_slice/clk] 0] capacitance]]
