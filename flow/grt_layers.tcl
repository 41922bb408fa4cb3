# GLOBAL-ROUTE CAPACITY BY LAYER
# Sourced before global routing only, so the placer's routability mode keeps the platform's even 0.25.
# The router's own report of route-1 put 15,000 of its 32,000 first-pass violations on M2 (end-of-line
# keep-out, shorts, end-of-line spacing) in the dense control region, while M6 and M7 carried 8% of the wire.
# Less capacity on M2 and M3 moves the global routes out of the pin layers where they crowd, and leaves
# capacity where the router has room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
