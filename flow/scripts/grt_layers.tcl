# Routing capacity by layer
#
# With the platform's flat 0.25 on M2 to M7, run 11 crowded M2 and M3 (188,000 of 289,000 um of wire) and
# left M6 and M7 nearly empty, and each pass of the detailed router took 40 minutes on the violations that
# the crowding caused. Less capacity on the lower layers sends the global routes up.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6-M7 0.15
