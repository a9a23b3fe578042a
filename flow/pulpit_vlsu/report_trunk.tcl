if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
  set libraries $::env(TOP_FAST_LIB_FILES)
} else {
  set libraries $::env(LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(TOP_STAGE).sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement
set_propagated_clock [get_clocks clk]

# slice clock pins and the inputs of the ring-stop leaves
set latest 0
set earliest ""
puts [format "%-28s %10s %10s" pin "late ps" "early ps"]
foreach net {trunk_0_1_clk trunk_2_3_clk trunk_4_5_clk trunk_6_7_clk trunk_west_clk trunk_east_clk} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set instance [get_name [get_property $pin instance]]
    if { [string match trunk_* $instance] && ![string match trunk_ring_* $instance] } {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts [format "%-28s %10.1f %10.1f" [get_full_name $pin] $late $early]
    set latest [expr { max($latest, $late) }]
    set earliest [expr { $earliest eq "" ? $late : min($earliest, $late) }]
  }
}
puts [format "trunk at the %s corner: latest %.1f ps, spread of the late arrivals %.1f ps" \
  $::env(TOP_TRUNK_CORNER) $latest [expr { $latest - $earliest }]]
