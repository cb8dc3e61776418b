# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report. The values are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The threshold swap runs on the routed and filled layout, before it is written.
source $::env(TOP_DIR)/eco_vt.tcl
source $::env(TOP_DIR)/eco_last.tcl
source $::env(TOP_DIR)/eco_recover.tcl
