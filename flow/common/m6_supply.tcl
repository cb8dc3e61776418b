# A wide M6 strap does not fit between two reserved tracks, and the grid builder
# makes no via to a single-track M6 wire. So VDD and VSS run here as single-track
# M6 wires on the two free tracks of a group of three (index 1 and 2 mod 3),
# every M6_SUPPLY_GROUPS groups, joined to each M5 strap of their net by two VIA56
# cuts. The wires are the block's supply pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half [expr {[$m6 getWidth] / 2}]
set core [$block getCoreArea]
set groups $::env(M6_SUPPLY_GROUPS)
set margin [expr {4 * $units}]
set cut_offset [expr {round(0.036 * $units)}]

# M5 STRAPS
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend straps $name [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}

# WIRES, CUTS AND PINS
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
  $term setIoType INOUT
  $term setSpecial
  dict set wires $name $swire
  dict set terms $name $term
}

set index 0
set drawn 0
set cuts 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  set phase [expr {$index % (3 * $groups)}]
  incr index
  if {$phase != 1 && $phase != 2} continue
  if {$y - $half < [$core yMin] + $margin || $y + $half > [$core yMax] - $margin} continue
  set name [expr {$phase == 1 ? "VDD" : "VSS"}]
  set x1 [$core xMin]
  set x2 [$core xMax]
  odb::dbSBox_create [dict get $wires $name] $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
  set pin [odb::dbBPin_create [dict get $terms $name]]
  odb::dbBox_create $pin $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
  $pin setPlacementStatus FIRM
  incr drawn
  foreach strap [dict get $straps $name] {
    lassign $strap sx1 sx2 sy1 sy2
    if {$y < $sy1 || $y > $sy2} continue
    set x [expr {($sx1 + $sx2) / 2}]
    foreach dx [list -$cut_offset $cut_offset] {
      odb::dbSBox_create [dict get $wires $name] $via [expr {$x + $dx}] $y STRIPE
      incr cuts
    }
  }
}
utl::info FLW 921 "M6 supply: $drawn single-track wires, $cuts VIA56 cuts"
