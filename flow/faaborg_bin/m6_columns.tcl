set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set half [expr {[$m6 getWidth] / 2}]
set core [$block getCoreArea]
set groups $::env(M6_COLUMN_GROUPS)
set keep_out [expr {round(0.5 * $units)}]
set margin [expr {round(1.0 * $units)}]

# Two cuts 80 nm apart leave the 45 nm that V6 wants between them.
set cut_offsets [list [expr {-round(0.04 * $units)}] [expr {round(0.04 * $units)}]]

# SLICE ROW
set row_left ""
set row_right ""
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bin_slice"} continue
  set box [$inst getBBox]
  if {$row_left eq "" || [$box xMin] < $row_left} { set row_left [$box xMin] }
  if {$row_right eq "" || [$box xMax] > $row_right} { set row_right [$box xMax] }
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} { set row_bottom [$box yMin] }
  if {$row_top eq "" || [$box yMax] > $row_top} { set row_top [$box yMax] }
}
set columns [list \
  [list [$core xMin] [expr {$row_left - $keep_out}]] \
  [list [expr {$row_right + $keep_out}] [$core xMax]]]

# STRAPS AND M6 SHAPES
set straps [dict create]
set m6_boxes {}
foreach name {VDD VSS} {
  dict set straps $name M5 {}
  dict set straps $name M7 {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      if {$layer in {M5 M7}} {
        dict with straps $name {
          lappend $layer $rect
        }
      } elseif {$layer eq "M6"} {
        lappend m6_boxes $rect
      }
    }
  }
}

proc m6_clear {y x1 x2 boxes spacing} {
  foreach box $boxes {
    lassign $box bx1 bx2 by1 by2
    if {$x2 <= $bx1 || $x1 >= $bx2} continue
    if {$y + $spacing > $by1 && $y - $spacing < $by2} {
      return 0
    }
  }
  return 1
}

# A cut goes only where its enclosure on the strap's layer lies within the
# strap. A cut on a strap's end leaves the enclosure beyond it, and the strap
# is then no longer a rectangle, which M5 and M7 forbid.
proc via_enclosure {via layer} {
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      return [list [expr {-[$box xMin]}] [$box xMax] [expr {-[$box yMin]}] [$box yMax]]
    }
  }
  error "M6 columns: $layer has no enclosure in [$via getName]"
}

proc m6_column_cuts {swire via layer x1 x2 y straps offsets} {
  lassign [via_enclosure $via $layer] left right below above
  set count 0
  foreach strap $straps {
    lassign $strap sx1 sx2 sy1 sy2
    if {$y - $below < $sy1 || $y + $above > $sy2} continue
    set x [expr {($sx1 + $sx2) / 2}]
    foreach dx $offsets {
      if {$x + $dx < $x1 + 100 || $x + $dx > $x2 - 100} continue
      if {$x + $dx - $left < $sx1 || $x + $dx + $right > $sx2} continue
      odb::dbSBox_create $swire $via [expr {$x + $dx}] $y STRIPE
      incr count
    }
  }
  return $count
}

# WIRES
# One VDD and VSS pair on tracks 1 and 2 of every M6_COLUMN_GROUPS-th group of
# three, across each column, so that the M5 straps there are fed from M7 along
# the row and not only from the bands at their ends.
set grid_y [[$block findTrackGrid $m6] getGridY]
set pitch [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set spacing [expr {$half + $pitch}]
set wires [dict create]
foreach name {VDD VSS} {
  dict set wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}

set drawn 0
set cuts 0
set index 0
set group 0
foreach y $grid_y {
  if {$index % 3 == 1 && $y - $half >= $row_bottom + $margin && $y + $pitch + $half <= $row_top - $margin} {
    if {$group % $groups == 0} {
      foreach {name track} [list VDD $y VSS [expr {$y + $pitch}]] {
        set swire [dict get $wires $name]
        foreach column $columns {
          lassign $column x1 x2
          if {$x2 - $x1 < 2 * $units} continue
          if {![m6_clear $track $x1 $x2 $m6_boxes $spacing]} continue
          odb::dbSBox_create $swire $m6 $x1 [expr {$track - $half}] $x2 [expr {$track + $half}] STRIPE
          incr drawn
          incr cuts [m6_column_cuts $swire $via56 M5 $x1 $x2 $track [dict get $straps $name M5] $cut_offsets]
          incr cuts [m6_column_cuts $swire $via67 M7 $x1 $x2 $track [dict get $straps $name M7] $cut_offsets]
        }
      }
    }
    incr group
  }
  incr index
}
utl::info FLW 922 "M6 columns: $drawn single-track wires, $cuts cuts"
