file delete -force $::env(REPORT)
if {![file exists $::env(DB)]} {
  utl::error FLW 990 "hold classes: no database $::env(DB)"
}
read_db $::env(DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  regexp {^hold(_eco|_last)?[0-9]*$} [$inst getName]
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

# The slice keeps every port net untouched, so its repair puts the hold buffers
# behind the port's buffer. A single-input cell on a port net is therefore
# followed like a hold buffer.
proc is_port_buffer {inst side} {
  if {[is_hold_buffer $inst] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs [signal_iterms $inst Input]
  set outputs [signal_iterms $inst Output]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return 0
  }
  set iterm [lindex [expr {$side eq "input" ? $inputs : $outputs}] 0]
  expr {[llength [[$iterm getNet] getBTerms]] > 0}
}

proc chain_source {inst} {
  while {[is_hold_buffer $inst]} {
    set driver ""
    foreach iterm [signal_iterms $inst Input] {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        return port
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    }
    if {$driver eq ""} { return unknown }
    set inst $driver
  }
  if {[is_port_buffer $inst input]} {
    return port
  }
  return cell
}

proc chain_sinks {inst} {
  set sinks {}
  foreach iterm [signal_iterms $inst Output] {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] { lappend sinks "output port" }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      set load [$other getInst]
      if {[is_hold_buffer $load] || [is_port_buffer $load output]} {
        lappend sinks {*}[chain_sinks $load]
        continue
      }
      set master [$load getMaster]
      set pin [[$other getMTerm] getName]
      if {[string match fake* [$master getName]]} {
        lappend sinks "SRAM pin"
      } elseif {[$master isBlock]} {
        lappend sinks "slice pin"
      } elseif {$pin eq "SI"} {
        lappend sinks "scan shift"
      } elseif {[$master isSequential]} {
        lappend sinks "register"
      } else {
        lappend sinks "logic"
      }
    }
  }
  return $sinks
}

# CLASSES
# A chain that starts at an input port counts as such whatever it ends on.
set counts [dict create]
set total 0
set unloaded {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  set sinks [lsort -unique [chain_sinks $inst]]
  if {![llength $sinks]} {
    lappend unloaded [$inst getName]
    continue
  }
  if {[chain_source $inst] eq "port"} {
    set class "input port"
  } elseif {[llength $sinks] == 1} {
    set class [lindex $sinks 0]
  } else {
    set class "mixed"
  }
  dict incr counts $class
}

# A repair that names its buffers otherwise would read as a clean layout, so an
# empty count stops here.
if {$total == 0} {
  utl::error FLW 991 "hold classes: no instance named hold*, hold_eco* or hold_last* in [$block getName] ($::env(DB))"
}
if {[llength $unloaded]} {
  utl::error FLW 992 "hold classes: no pin at the end of [llength $unloaded] hold buffers ([lrange $unloaded 0 4])"
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-12s %7s" class buffers]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $report [format "%-12s %7d" $class $count]
}
puts $report [format "%-12s %7d" total $total]
close $report
utl::info FLW 993 "hold classes: $total hold buffers in [$block getName]"
