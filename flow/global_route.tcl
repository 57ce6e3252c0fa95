# GLOBAL ROUTING LAYERS
# Placement reads the flat adjustment of fastroute.tcl. For routing, Metal2 and Metal3 are kept freer for pin
# access, which more than halves detailed routing on this kit. Clock nets take Metal4 and Metal5, whose
# resistance the tree was built for.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
