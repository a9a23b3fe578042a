# the router's own settings are given again, since the database need not keep them all
if { [info exists ::env(TOP_ROUTER_TCL)] && $::env(TOP_ROUTER_TCL) ne "" } {
  source $::env(TOP_ROUTER_TCL)
}

# The ring's 1,737 wires a side cross the spine on M4 and M6, so the
# horizontal layers keep more of their tracks for global routing than the
# platform's quarter.
set_global_routing_layer_adjustment M2-M7 $::env(TOP_ROUTING_ADJUSTMENT)

source $::env(TOP_TURNS_TCL)
