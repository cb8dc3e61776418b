set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first (they set the units), LVT ahead of RVT and SLVT, macros last.
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# Scan flops are swapped in after the floorplan, and DFFHQx4 has no scan twin.
# Negative-edge, asynchronous and latch cells have no place in this design.
# Clock gates come from the RTL only.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# RTL
set includes {}
foreach dir $::env(SYNTH_INCLUDE) {
  lappend includes -include $dir
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend includes -blackbox $box
}
read_rtl -top $top -arrays $::env(SYNTH_ARRAYS) {*}$includes {*}$::env(SYNTH_RTL)

# REGISTERS
# Registers keep their names and polarity so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LAYOUT ESTIMATE
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}

# CONSTRAINTS
# The top's SDC widens its port delays by this much for synthesis alone.
if {[info exists ::env(SYNTH_PORT_MARGIN)] && $::env(SYNTH_PORT_MARGIN) ne ""} {
  set ::port_setup_margin $::env(SYNTH_PORT_MARGIN)
}
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# BUILD
set stages [file join [file dirname $out] stages]
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages
report_results
write_netlist -flat $out
report_cell_usage -flat > [file rootname $out].cells.rpt
report_checks -path_count 20 > [file rootname $out].timing.rpt
