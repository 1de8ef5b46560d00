set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# Global routing keeps half of Metal2 for the cells' pin access. Under each
# TopMetal1 strap the supply via stacks of every row take vertical tracks, and
# a gcell there keeps 8 or 9 of about 19; beside the south memories such
# gcells came one track over with 0.65 and 0.60 (runs r67 to r69), where the
# weight banks' read data meet the array's row feeder.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# TopMetal1 holds no cell pins, and global routing subtracts its one blockage,
# the supply straps, by itself
set_global_routing_layer_adjustment TopMetal1 0
