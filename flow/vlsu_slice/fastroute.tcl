# The adjustment keeps back the room that detailed routing needs for vias and bends. Below the
# SRAMs 42% of the M4 and M6 tracks carry ring bits, straight wires with no via or bend between
# the edges, so the quarter kept back on the other layers is kept back on the remaining 58% of
# M4 and M6 only.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
