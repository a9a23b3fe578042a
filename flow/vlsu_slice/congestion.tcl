# a trial global route of the placed slice, with the layer adjustment that routing will use
read_db $::env(SLICE_RESULTS)/3_place.odb
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $::env(SLICE_CONGESTION) -allow_congestion -verbose
