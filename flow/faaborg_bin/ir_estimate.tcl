read_db $::env(DB)
foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO POWER
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] || [string match fakeregfile* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SRAM_MW) * 1e-3}]
  } elseif {$master eq "bin_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(SLICE_MW) * 1e-3}]
  }
}

# DROP
# Fed along the M9 straps, where sign-off feeds at the M9 pins, so the figures
# serve to compare grids and not as the sign-off drop.
file mkdir $::env(REPORTS)
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(REPORTS)/$net.voltage.csv
}
