read_db $::env(VIEW_LAYOUT)

# every layer that the block uses is blocked over it, but for the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
