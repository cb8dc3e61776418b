# One corner's timing view per session: with several corners loaded, every view
# gets the slow clock to output. The constraints are read without drivers, so
# the clock port's driving cell is not counted into every arc.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_view 1
set routed [expr {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]}]
set ::clock_tree_built $routed
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS)
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) \
  $::env(VIEWS)/$::env(DESIGN)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN).lef
}
