if { $::env(TOP_TRUNK_CORNER) eq "fast" } {
  set libraries $::env(FAST_LIB_FILES)
} else {
  set libraries $::env(SLOW_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(TOP_STAGE).odb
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

# One corner a session, and the SDC read once the wires are in, as sign-off
# reads it. Read before the wires, the mean clock arrival that the port
# budgets count from leaves out the tree's wires and lands on another
# register (at SS 236 ps in place of 420 ps).
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
puts "corner $::env(TOP_TRUNK_CORNER), stage $::env(TOP_STAGE)"
puts "port reference [get_full_name [get_pins [lindex [at_mean_arrival clk] end]]]"
report_worst_slack -max
report_worst_slack -min
report_tns

# failing endpoints by the port or register that starts them
foreach kind {max min} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    regsub -all {\[\d+\]} $start {} start
    regsub {^u_slice_\d+/} $start {u_slice_*/} start
    set slack [get_property $path slack]
    if { [dict exists $groups $start] } {
      lassign [dict get $groups $start] count worst
      dict set groups $start [list [incr count] [expr { min($worst, $slack) }]]
    } else {
      dict set groups $start [list 1 $slack]
    }
  }
  puts "$kind: failing endpoints by start"
  dict for {start entry} $groups {
    puts [format "  %-48s %6d  worst %8.2f ps" $start {*}$entry]
  }
}
