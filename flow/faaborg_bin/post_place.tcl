# SETUP REPAIR
# The placed top is judged on repaired paths. The tree step repairs again, with
# propagated clocks and the port budgets that follow them.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
