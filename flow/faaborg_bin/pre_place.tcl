set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SLICE_ORIGIN) row_x row_y
set slice [[ord::get_db] findMaster bin_slice]
set row_left [expr {round($row_x * $units)}]
set row_bottom [expr {round($row_y * $units)}]
set row_right [expr {$row_left + 8 * [$slice getWidth] + round(7 * $::env(SLICE_CHANNEL) * $units)}]

# BROADCAST BAND
# The band under the slice row carries the two-beat bus and its repeaters. The
# placer would otherwise spread setup into it, next to the broadcast registers.
set band [odb::dbBlockage_create $block $row_left [$core yMin] $row_right $row_bottom]
$band setSoft

# REGISTERS IN AN AREA
# Fixes every flop that matches one of the patterns in the free sites of the
# area's rows, spread evenly from the west.
proc place_registers {label patterns area} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  set registers [lmap name [lsort -dictionary $names] { $block findInst $name }]
  if {![llength $registers]} {
    utl::error FLW 953 "$label: no register matches $patterns"
  }

  lassign [lmap value $area { expr {round($value * $units)} }] area_left area_bottom area_right area_top

  # Free stretches of each row inside the area, between taps and end caps.
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $area_bottom || [$box yMax] > $area_top} continue
    if {[$box xMax] <= $area_left || [$box xMin] >= $area_right} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isFixed]} continue
      set other [$inst getBBox]
      if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} continue
      if {[$other xMax] <= $area_left || [$other xMin] >= $area_right} continue
      lappend taken [list [$other xMin] [$other xMax]]
    }
    lappend stretches [list $row $site $origin [lsort -integer -index 0 $taken]]
  }

  set rows [llength $stretches]
  if {$rows == 0} {
    utl::error FLW 950 "$label: no row lies inside the area"
  }
  set per_row [expr {([llength $registers] + $rows - 1) / $rows}]
  set step [expr {($area_right - $area_left) / $per_row}]

  set placed 0
  foreach stretch $stretches {
    lassign $stretch row site origin taken
    set y [[$row getBBox] yMin]
    for {set slot 0} {$slot < $per_row && $placed < [llength $registers]} {incr slot} {
      set inst [lindex $registers $placed]
      set width [[$inst getMaster] getWidth]
      set x [expr {$area_left + $slot * $step}]
      set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
      foreach interval $taken {
        lassign $interval left right
        if {$x < $right && $x + $width > $left} {
          set x [expr {$origin + (($right - $origin + $site - 1) / $site) * $site}]
        }
      }
      if {$x + $width > $area_right} continue
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
  }
  if {$placed < [llength $registers]} {
    utl::error FLW 951 "$label: $placed of [llength $registers] registers fit in the area"
  }
  utl::info FLW 952 "$label: $placed registers fixed in $rows rows"
}

# BROADCAST REGISTERS
# Each register drives one pin on all eight slices, so the placer would pull it to
# the middle of the row and setup after it. They are fixed in the south-west
# corner, beside setup, and the bus runs east from there.
place_registers broadcast $::env(BROADCAST_REGISTERS) $::env(BROADCAST_REGISTER_AREA)

# AXI ADDRESS REGISTERS
# The list base and the beat address sit on either side of one adder, whose
# other input comes from the offset table in the south-east. The placer pulled
# the base to the registers block in the west and the adder to the east
# column, and the path then crossed the die twice (run 021). Fixed in the east
# column instead, they drew the beat queue after them, away from the drains
# along the north band (run 024). Both are fixed in the middle of the north
# band, where the beat queue meets the eight drains.
place_registers axi_address $::env(AXI_ADDRESS_REGISTERS) $::env(AXI_ADDRESS_REGISTER_AREA)
