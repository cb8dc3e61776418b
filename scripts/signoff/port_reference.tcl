# PORT REFERENCE
# The unit's port budgets count from the register nearest the mean clock
# arrival at its own registers, the ones that the top's sign-off and its
# hand-off SDC view see. Read flat, the slices' registers would join that mean
# and move the budgets. flat_port_references returns {clock pin} for each
# clock: among rising-edge flops outside the block instances (macros and clock
# gates left out), the one whose arrival, midway between early and late, lies
# nearest the mean of all of them.
proc flat_port_references {blocks} {
  set references [dict create]
  foreach clock [all_clocks] {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set parts [split $name /]
      if {[llength $parts] > 2 && [string match $blocks [lindex $parts 0]]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} continue
      set gate 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $out]} { set gate 1 }
      }
      if {$gate} continue
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} continue
      lappend times [list $name [expr {($late + $early) / 2.0}]]
    }
    if {![llength $times]} {
      error "port reference: no register of [get_name $clock] outside $blocks has a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $times { lindex $item 1 }]] / double([llength $times])}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $times {
      list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
    }]]]
    dict set references [get_name $clock] [lindex $ranked 0 1]
    puts [format "port reference %s: %s, %.1f ps from the mean of %.1f ps over %d registers" \
      [get_name $clock] [lindex $ranked 0 1] [lindex $ranked 0 0] $mean [llength $times]]
  }
  return $references
}
