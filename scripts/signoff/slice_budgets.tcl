# The earliest arrival of each group of slice inputs at each slice instance,
# against the mean early clock arrival at that slice's registers, in flat
# timing at the fast corner. The slice's minimum input delays are budgets
# against that mean, so a figure under a group's budget is a budget that the
# top does not deliver.

source [file join [file dirname [info script]] load_flat.tcl]

set block [ord::get_db_block]
set status 0
puts [format "%-10s %-12s %9s %9s %9s %7s  %s" slice inputs earliest clock delivered budget pin]

foreach instance $instances {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "$instance/*" $name]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    puts "FAIL  $instance: no register clock arrival"
    set status 1
    continue
  }
  set clock [expr {$sum / $count}]

  foreach {group budget} $::env(SLICE_INPUT_BUDGETS) {
    set earliest ""
    set earliest_pin ""
    foreach pin [get_pins $instance/$group] {
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
          set earliest $arrival
          set earliest_pin [get_full_name $pin]
        }
      }
    }
    if {$earliest eq ""} {
      puts "FAIL  $instance $group: no arrival"
      set status 1
      continue
    }
    set delivered [expr {$earliest - $clock}]
    puts [format "%-10s %-12s %9.1f %9.1f %9.1f %7.1f  %s" $instance $group $earliest $clock $delivered $budget $earliest_pin]
  }
}

if {$status} {
  puts "SLICE BUDGETS FAIL: a figure could not be read"
  exit 1
}
puts "SLICE BUDGETS DONE"
