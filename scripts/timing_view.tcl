# One corner a session: with several loaded, each view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach library $::env(VIEW_LIBRARIES) {
    read_liberty $library
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the model carries the tree's insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIBERTY)
