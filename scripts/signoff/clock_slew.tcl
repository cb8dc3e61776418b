set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global limits
  set clock_path [expr {"-clock_path" in $args}]
  set data_path [expr {"-data_path" in $args}]
  set words [lmap word $args { expr {[string match -* $word] ? [continue] : $word} }]
  lassign $words value objects
  set clocks [lmap object $objects {
    expr {[catch {get_name $object} name] || [get_clocks -quiet $name] eq "" ? [continue] : $name}
  }]
  if {$clock_path || ([llength $clocks] && !$data_path)} {
    lappend limits [list $value [expr {[llength $clocks] ? $clocks : "*"}]]
  }
  sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] load_flat.tcl]
set label "$::env(MODE) $::env(CORNER)"

if {![llength $limits]} {
  puts "CLOCK SLEW N/A ($label): [file tail $::env(MODE_SDC)] sets no slew limit on clock paths, so nothing is measured here; the sign-off's clocks check measures clock-pin slew"
  exit 0
}

# CLOCK NETWORK
# Every pin that the timer counts as part of a clock network: ports, buffers,
# inverters, gates, muxes and the clock pins of registers and macros.
set checked 0
set over {}
set worst_slew 0.0
set worst_pin ""
set objects [lmap pin [get_pins -hierarchical *] { expr {[get_property $pin is_hierarchical] ? [continue] : $pin} }]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne ""} { lappend objects [get_ports [get_full_name $source]] }
  }
}
foreach pin $objects {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} continue
  set limit ""
  foreach entry $limits {
    lassign $entry value names
    foreach clock $clocks {
      if {($names eq "*" || $clock in $names) && ($limit eq "" || $value < $limit)} { set limit $value }
    }
  }
  if {$limit eq ""} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr checked
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} { lappend over [format "%s %.1f/%.1f" [get_full_name $pin] $slew $limit] }
}

puts [format "clock pins %d, worst slew %.1f ps at %s, over the limit %d" $checked $worst_slew $worst_pin [llength $over]]
foreach line [lrange $over 0 19] { puts "  over: $line" }
if {!$checked} {
  puts "CLOCK SLEW FAIL ($label): the SDC limits clock paths, but no clock pin was found"
  exit 1
}
puts [expr {[llength $over] ? "CLOCK SLEW FAIL ($label): [llength $over] pins over" : "CLOCK SLEW PASS ($label)"}]
exit [expr {[llength $over] ? 1 : 0}]
