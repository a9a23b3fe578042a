# the router's own settings are given again, since the database need not keep them all
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}

# The ring's 1,737 wires a side cross the spine on M4 and M6, so the
# horizontal layers keep more of their tracks for global routing than the
# platform's quarter.
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)

source $::env(TOP_TURNS_TCL)

# The repair after global routing times the ports against the register that
# the clock tree stage found nearest the mean clock arrival on placement
# wires. A first route gives the wires on which that register is found again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
utl::report "port reference at global route [get_full_name [get_pins [lindex [at_mean_arrival clk] end]]]"
