# Hold buffers by class: the pins at the end of each buffer chain, and whether
# the chain starts at an input port.

read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  regexp {^hold(_eco|_last)?[0-9]*$} [$inst getName]
}

proc chain_source {inst} {
  while {[is_hold_buffer $inst]} {
    set driver ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          return port
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
      }
    }
    if {$driver eq ""} { return unknown }
    set inst $driver
  }
  return cell
}

proc chain_sinks {inst} {
  set sinks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { lappend sinks "output port" }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      set load [$other getInst]
      if {[is_hold_buffer $load]} {
        lappend sinks {*}[chain_sinks $load]
        continue
      }
      set master [[$load getMaster] getName]
      set pin [[$other getMTerm] getName]
      if {[string match fake* $master]} {
        lappend sinks "SRAM pin"
      } elseif {$master eq "bin_slice"} {
        lappend sinks "slice pin"
      } elseif {$pin eq "SI"} {
        lappend sinks "scan shift"
      } elseif {[[$load getMaster] isSequential]} {
        lappend sinks "register"
      } else {
        lappend sinks "logic"
      }
    }
  }
  return $sinks
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set sinks [lsort -unique [chain_sinks $inst]]
  if {[chain_source $inst] eq "port"} {
    set class "input port"
  } elseif {[llength $sinks] == 1} {
    set class [lindex $sinks 0]
  } else {
    set class "mixed"
  }
  dict incr counts $class
}

set report [open $::env(REPORT) w]
puts $report [format "%-12s %7s" class buffers]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-12s %7d" $class $count]
}
puts $report [format "%-12s %7d" total $total]
close $report
