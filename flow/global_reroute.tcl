# The repairs after the first global route are routed by incremental updates,
# which route again only the nets around an overflow. In run r70 they left one
# gcell edge one track over at the mouth of the channel between u_weight_bank0
# and u_weight_bank1, while a full route of the same repaired placement left
# none, so the stage ends with a full route and writes its guides again.

# A route that ends with no edge over writes the markers of the route before
# it into its report, so those markers go first.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
}
log_cmd global_route -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_rerouted.rpt
write_guides $::env(RESULTS_DIR)/route.guide
