# INPUTS
set inputs [concat $::env(LEFS) $::env(LIBERTY) $::env(NETLISTS) $::env(MODE_SDC) $::env(SPEF) $::env(BLOCK_SPEF)]
set missing [lmap path $inputs { expr {[file exists $path] ? [continue] : $path} }]
if {[llength $missing]} {
  puts "FAIL: missing input [join $missing {, }]"
  exit 1
}

# DESIGN
# The hierarchy is kept, so that each block instance can take its own parasitics.
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBERTY) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design -hier $::env(TOP)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# PARASITICS
# The level's own file first, then the block's file for each of its instances.
set block [ord::get_db_block]
set instances [lsort -dictionary [lsort -unique [lmap inst [$block getInsts] {
  set head [lindex [split [$inst getName] /] 0]
  expr {[string match $::env(BLOCKS) $head] && $head ne [$inst getName] ? $head : [continue]}
}]]]
if {$::env(BLOCK_SPEF) ne "" && ![llength $instances]} {
  puts "FAIL: no instance matches $::env(BLOCKS)"
  exit 1
}
if {$::env(BLOCK_SPEF) eq "" && [llength $instances]} {
  puts "FAIL: no parasitics given for [join $instances {, }]"
  exit 1
}
read_spef $::env(SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# PORT BUDGETS
# With block instances, the constraints are read again once the parasitics
# are in, with the port budgets against the register nearest the mean arrival
# at the level's own registers (port_reference.tcl).
if {[llength $instances]} {
  source [file join [file dirname [info script]] port_reference.tcl]
  set ::port_reference_pins [flat_port_references $::env(BLOCKS)]
  read_sdc $::env(MODE_SDC)
}
