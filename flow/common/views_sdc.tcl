# The mode's constraints as the integrator reads them, drivers included, with
# the reference pins of the port budgets resolved on the extracted layout.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set name [[ord::get_db_block] getName]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(VIEWS)/${name}_$::env(MODE).sdc
