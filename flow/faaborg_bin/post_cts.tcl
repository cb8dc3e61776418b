# SCAN ORDER
# The top's own chains take scan ports 0 to TOP_SCAN_CHAINS-1.
set ::env(SCAN_CHAINS) $::env(TOP_SCAN_CHAINS)
source [file join $::env(COMMON_DIR) scan_restitch.tcl]

# CLOCK ARRIVALS
# The SRAM clock pins are sinks of the register tree. The list macros come out
# ahead of the registers that write and read them, which covers their hold.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set arrivals [dict create]
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock"] {
    dict lappend arrivals [get_property $inst ref_name] [get_property $pin arrival_max_rise]
  }
}
dict for {master values} $arrivals {
  set values [lsort -real $values]
  utl::info FLW 943 [format "clock: %d pins of %s arrive at %.1f to %.1f ps" \
    [llength $values] $master [lindex $values 0] [lindex $values end]]
}

# LIST MACRO CLOCKS
# The list macros sit near the clock root and their pins come out of the tree
# 100 to 130 ps ahead of the registers, which cost setup on the slices' writes
# and hold on the drains' reads. Buffers in front of each list macro clock pin
# bring it to LIST_MACRO_CLOCK_LEAD ahead of the registers' median arrival.
set register_arrivals [lsort -real [lmap pin [all_registers -clock_pins] {
  get_property $pin arrival_max_rise
}]]
set median [lindex $register_arrivals [expr {[llength $register_arrivals] / 2}]]
set target [expr {$median - $::env(LIST_MACRO_CLOCK_LEAD)}]
set list_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_64x64"] -filter "is_clock"]
set inserted 0
for {set round 0} {$round < 8} {incr round} {
  set late [lmap pin $list_clock_pins {
    expr {[get_property $pin arrival_max_rise] < $target - 5.0 ? $pin : [continue]}
  }]
  if {![llength $late]} break
  foreach pin $late {
    insert_buffer -buffer_cell $::env(LIST_MACRO_CLOCK_BUFFER) -load_pins $pin \
      -buffer_name list_clock_delay -net_name list_clock_delay
    incr inserted
  }
  estimate_parasitics -placement
}
set arrivals [lsort -real [lmap pin $list_clock_pins {
  get_property $pin arrival_max_rise
}]]
utl::info FLW 944 [format "clock: registers' median %.1f ps; %d buffers put list macro pins at %.1f to %.1f ps" \
  $median $inserted [lindex $arrivals 0] [lindex $arrivals end]]

# REPAIR
# Port budgets follow the built tree, so the constraints were read again above.
repair_timing_helper
detailed_placement
check_placement -verbose
