# Every third M6 track (index divisible by 3 on the platform's grid) is kept free
# of wires and vias, so that the GPU can run its return buses across this unit.
# M6_RESERVE_AREA gives the area in um (x1 y1 x2 y2); the default is the die.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layer [$tech findLayer M6]
set units [$tech getDbUnitsPerMicron]

set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(M6_RESERVE_AREA)] && $::env(M6_RESERVE_AREA) ne ""} {
  set area [lmap value $::env(M6_RESERVE_AREA) { expr {round($value * $units)} }]
}
lassign $area x1 y1 x2 y2

set grid [$block findTrackGrid $layer]
set half [expr {[$layer getWidth] / 2}]
set reserved 0
set index 0
foreach y [$grid getGridY] {
  if {$index % 3 == 0 && $y - $half >= $y1 && $y + $half <= $y2} {
    set obstruction [odb::dbObstruction_create $block $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
    incr reserved
  }
  incr index
}
utl::info FLW 920 "M6: $reserved reserved tracks blocked"
