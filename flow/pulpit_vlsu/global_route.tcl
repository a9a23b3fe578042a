# the trunk's layers are given again, since the database need not keep them
if { [info exists ::env(TOP_TRUNK_LAYERS_TCL)] && $::env(TOP_TRUNK_LAYERS_TCL) ne "" } {
  source $::env(TOP_TRUNK_LAYERS_TCL)
}
