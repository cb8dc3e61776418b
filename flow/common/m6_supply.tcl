# A wide M6 strap does not fit between two reserved tracks, and the grid builder
# makes no via to a single-track M6 wire. So VDD and VSS run here as single-track
# M6 wires on the two free tracks of a group of three (index 1 and 2 mod 3),
# one pair every M6_SUPPLY_GROUPS groups. Each wire gets two VIA56 cuts to every M5 strap
# of its net below, and two VIA67 cuts to every M7 strap above. The wires stop
# short of hardened blocks, whose own M6 supply pins get a VIA67 cut under every
# M7 strap of their net instead. With M6_SUPPLY_PINS set, the wires are the
# block's supply pins.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set half [expr {[$m6 getWidth] / 2}]
set core [$block getCoreArea]
set groups $::env(M6_SUPPLY_GROUPS)
set margin [expr {1 * $units}]
set keep_out [expr {round(0.5 * $units)}]
set cut_offset [expr {round(0.036 * $units)}]
set make_pins [expr {[info exists ::env(M6_SUPPLY_PINS)] && $::env(M6_SUPPLY_PINS)}]

# STRAPS
set straps [dict create]
foreach name {VDD VSS} {
  foreach layer {M5 M7} {
    dict set straps $name $layer {}
  }
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M7}} {
        dict with straps $name {
          lappend $layer [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# HARDENED BLOCKS
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bin_slice"} {
    lappend blocks $inst
  }
}

proc free_spans {y x1 x2 blocks keep_out} {
  set spans [list [list $x1 $x2]]
  foreach inst $blocks {
    set box [$inst getBBox]
    if {$y < [$box yMin] - $keep_out || $y > [$box yMax] + $keep_out} continue
    set cut {}
    foreach span $spans {
      lassign $span from to
      set left [expr {[$box xMin] - $keep_out}]
      set right [expr {[$box xMax] + $keep_out}]
      if {$to <= $left || $from >= $right} {
        lappend cut $span
        continue
      }
      if {$from < $left} { lappend cut [list $from $left] }
      if {$to > $right} { lappend cut [list $right $to] }
    }
    set spans $cut
  }
  return $spans
}

proc add_cuts {swire via x1 x2 y straps offsets} {
  set count 0
  foreach strap $straps {
    lassign $strap sx1 sx2 sy1 sy2
    if {$y < $sy1 || $y > $sy2} continue
    set x [expr {($sx1 + $sx2) / 2}]
    foreach dx $offsets {
      if {$x + $dx < $x1 + 100 || $x + $dx > $x2 - 100} continue
      odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
      incr count
    }
  }
  return $count
}

# WIRES AND PINS
foreach name {VDD VSS} {
  set net [$block findNet $name]
  dict set wires $name [odb::dbSWire_create $net ROUTED]
  if {$make_pins} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
      set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    $term setSpecial
    dict set terms $name $term
  }
}

# Each pair takes tracks 1 and 2 of a group of three. The pairs are shifted
# within their pitch so that the outermost ones stand about equally far from
# the bottom and the top of the core.
set grid_y [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set pairs {}
set index 0
foreach y $grid_y {
  if {$index % 3 == 1 && $y - $half >= [$core yMin] + $margin && $y + $pitch + $half <= [$core yMax] - $margin} {
    lappend pairs $y
  }
  incr index
}
set best_gap ""
for {set shift 0} {$shift < $groups && $shift < [llength $pairs]} {incr shift} {
  set chosen {}
  for {set i $shift} {$i < [llength $pairs]} {incr i $groups} {
    lappend chosen [lindex $pairs $i]
  }
  set gap [expr {max([lindex $chosen 0] - [$core yMin], [$core yMax] - [lindex $chosen end])}]
  if {$best_gap eq "" || $gap < $best_gap} {
    set best_gap $gap
    set tracks $chosen
  }
}

set drawn 0
set cuts 0
foreach pair $tracks {
  foreach {name y} [list VDD $pair VSS [expr {$pair + $pitch}]] {
    set swire [dict get $wires $name]
    foreach span [free_spans $y [$core xMin] [$core xMax] $blocks $keep_out] {
      lassign $span x1 x2
      if {$x2 - $x1 < 2 * $units} continue
      odb::dbSBox_create $swire $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
      if {$make_pins} {
        set pin [odb::dbBPin_create [dict get $terms $name]]
        odb::dbBox_create $pin $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
        $pin setPlacementStatus FIRM
      }
      incr drawn
      incr cuts [add_cuts $swire $via56 $x1 $x2 $y [dict get $straps $name M5] [list -$cut_offset $cut_offset]]
      incr cuts [add_cuts $swire $via67 $x1 $x2 $y [dict get $straps $name M7] [list -$cut_offset $cut_offset]]
    }
  }
}

# BLOCK SUPPLY PINS
foreach inst $blocks {
  lassign [$inst getLocation] origin_x origin_y
  foreach name {VDD VSS} {
    set term [$inst findITerm $name]
    if {$term eq "NULL"} continue
    foreach pin [[$term getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
        set x1 [expr {$origin_x + [$box xMin]}]
        set x2 [expr {$origin_x + [$box xMax]}]
        incr cuts [add_cuts [dict get $wires $name] $via67 $x1 $x2 $y [dict get $straps $name M7] {0}]
      }
    }
  }
}
utl::info FLW 921 "M6 supply: $drawn single-track wires, $cuts cuts"
