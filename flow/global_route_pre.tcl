# LAYER ADJUSTMENTS
# With the platform's flat 0.25, global route put 80% of the signal wire on M2 and M3, and the
# first detailed-route pass of the first routed run ended with 18,360 markers, mostly end-of-line
# and spacing on M2. Less of M2 and M3 is offered, so that more wire rises to M4 to M7.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M7 0.2
