source flow/common.tcl

load_stage dpl

# GLOBAL ROUTE ESTIMATE
# A trial route of the placed design, for its overflow and layer usage;
# the database is not saved.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route -allow_congestion -verbose
