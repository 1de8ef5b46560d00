set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# a crowded Metal2 slows detailed routing, so global routing leaves room there
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 holds no cell pins, and global routing subtracts its one blockage,
# the supply straps, by itself
set_global_routing_layer_adjustment TopMetal1 0
