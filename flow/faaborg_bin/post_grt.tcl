# TIMING REPAIR ON GLOBAL ROUTES
# The stock repair after global routing starts with repair_design, which ran
# for over twenty minutes on this top without an end, so only timing is
# repaired here, and the changed nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper

# HOLD ON INPUT PORTS
# Paths from input ports met hold here and missed it at sign-off by up to
# 13 ps (run 028, axi_bvalid and scan_in into u_axi), so they are repaired once
# more against an input that arrives PORT_HOLD_MARGIN earlier.
set ::clock_tree_built 1
set ::port_hold_margin $::env(PORT_HOLD_MARGIN)
read_sdc $::env(FLOW_SDC)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset ::port_hold_margin
read_sdc $::env(FLOW_SDC)

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
