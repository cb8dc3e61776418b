# TIMING REPAIR ON GLOBAL ROUTES
# The stock repair after global routing starts with repair_design, which ran
# for over twenty minutes on this top without an end, so only timing is
# repaired here, and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
