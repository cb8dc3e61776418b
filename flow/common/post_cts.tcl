# SCAN ORDER
source [file join $::env(COMMON_DIR) scan_restitch.tcl]

# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
