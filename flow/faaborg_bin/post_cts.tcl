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

# REPAIR
# Port budgets follow the built tree, so the constraints were read again above.
repair_timing_helper
detailed_placement
check_placement -verbose
