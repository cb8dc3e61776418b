# The AXI outputs have 417 ps inside the block, which covers the clock, the
# flop and about 100 um of wire. The placer is free to pull a port register
# toward the logic that loads it, up to 400 um from its pin, so every register
# that drives an output port is fixed in the row nearest its pin, as close to
# the edge as the free sites allow.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

# PORT REGISTERS
# A register drives its port directly or through one inverter, since the scan
# flop has only QN.
set registers {}
foreach term [$block getBTerms] {
  if {[$term getIoType] ne "OUTPUT"} continue
  set match 0
  foreach pattern $::env(PORT_REGISTER_PORTS) {
    if {[string match $pattern [$term getName]]} { set match 1 }
  }
  if {!$match} continue
  set inst [driver_of [$term getNet]]
  if {$inst ne "" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set box [$term getBBox]
  lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FREE SITES
# Rows are searched from the pin's edge inward, past fixed cells and the
# registers already placed.
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}

set die [$block getDieArea]
set placed 0
foreach item $registers {
  lassign $item inst pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set from_right [expr {$pin_x > ([$die xMin] + [$die xMax]) / 2}]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best ne "" && $distance >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]]
    if {$from_right} {
      set x [expr {[$box xMax] - $width}]
      foreach interval [lreverse $intervals] {
        lassign $interval left right
        if {$x < $right && $x + $width > $left} { set x [expr {$left - $width}] }
      }
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    } else {
      set x [$box xMin]
      foreach interval $intervals {
        lassign $interval left right
        if {$x < $right && $x + $width > $left} { set x $right }
      }
      set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    }
    if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
    if {abs($x - $pin_x) > $::env(PORT_REGISTER_REACH) * $units} continue
    set best [list $distance $row $x]
  }
  if {$best eq ""} {
    utl::error FLW 960 "port registers: no free site near the pin of [$inst getName]"
  }
  lassign $best distance row x
  set y [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  incr placed
}
utl::info FLW 961 "port registers: $placed fixed beside their pins"
