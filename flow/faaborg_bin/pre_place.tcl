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

# BROADCAST REGISTERS
# Each register drives one pin on all eight slices, so the placer would pull it to
# the middle of the row and setup after it. They are fixed in the south-west
# corner, beside setup, and the bus runs east from there.
set names {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  foreach pattern $::env(BROADCAST_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
      break
    }
  }
}
set registers [lmap name [lsort -dictionary $names] { $block findInst $name }]

lassign $::env(BROADCAST_REGISTER_AREA) area_left area_bottom area_right area_top
set area_left [expr {round($area_left * $units)}]
set area_right [expr {round($area_right * $units)}]
set area_bottom [expr {round($area_bottom * $units)}]
set area_top [expr {round($area_top * $units)}]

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
  utl::error FLW 950 "broadcast: no row lies inside BROADCAST_REGISTER_AREA"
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
  utl::error FLW 951 "broadcast: $placed of [llength $registers] registers fit in BROADCAST_REGISTER_AREA"
}
utl::info FLW 952 "broadcast: $placed registers fixed in $rows rows, band blocked from [expr {double($row_left) / $units}] to [expr {double($row_right) / $units}] um"
