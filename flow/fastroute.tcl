# ----------------------------------------------------------------------------
# fastroute.tcl   Signal layers and their global-route capacity
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the cells' pin access, so they keep more room
# free. The 0.65 and 0.5 that suit a plain block left 485 tracks of
# overflow in the middle band, where the macro channels' buses meet.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
