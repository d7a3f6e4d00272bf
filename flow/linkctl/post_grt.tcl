# Power recovery downsizes drivers with no regard to slew at the slow corner (282 pins over
# 250 ps on the reduced block), so the slews are repaired once more before detailed routing.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
