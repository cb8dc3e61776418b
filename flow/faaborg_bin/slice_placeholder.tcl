# Stand-in views of the slice, from its placed database, until the slice flow
# writes its own. One corner a session, because with several loaded every view
# gets the slow clock-to-output.

set out $::env(OUT)
file mkdir $out

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)

set ::timing_view 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name bin_slice_$::env(CORNER) -cell_name bin_slice $out/bin_slice_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/bin_slice.lef
}
