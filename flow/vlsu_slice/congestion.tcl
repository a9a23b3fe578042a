# a trial global route of the placed slice, with the layer settings that routing will use
read_db $::env(SLICE_RESULTS)/3_place.odb
source [file join [file dirname [info script]] fastroute.tcl]
global_route -congestion_report_file $::env(SLICE_CONGESTION) -allow_congestion -verbose
