read_db $::env(VIEW_LAYOUT)

# every layer that the block uses, blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
