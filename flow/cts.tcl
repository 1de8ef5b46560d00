# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
