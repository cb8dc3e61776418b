foreach path [concat $::env(LEFS) $::env(DEF) $::env(RULES)] {
  if {![file exists $path]} {
    puts "M6 FILL FAIL: missing input $path"
    exit 1
  }
}
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]

# AREA
if {$::env(AREA) eq ""} {
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
} else {
  set area [lmap value $::env(AREA) { expr {round($value * $units)} }]
}
lassign $area x1 y1 x2 y2

# RESERVED TRACKS
# Every third track of the M6 grid, counted from the grid's first.
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  puts "M6 FILL FAIL: no M6 track grid"
  exit 1
}
set tracks {}
set index 0
foreach y [$grid getGridY] {
  if {$index % 3 == 0 && $y - $half >= $y1 && $y + $half <= $y2} { lappend tracks $y }
  incr index
}
if {![llength $tracks]} {
  puts "M6 FILL FAIL: no reserved track in the area"
  exit 1
}

# Each track's wire is a net of its own, so the extractor keeps its couplings
# apart. The extractor refuses metal that reaches no pin, so each wire starts on
# a port of its own.
set number 0
foreach y $tracks {
  set net [odb::dbNet_create $block "m6_return_$number"]
  $net setSigType SIGNAL
  set term [odb::dbBTerm_create $net "m6_return_$number"]
  $term setIoType INPUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $m6 $x1 [expr {$y - $half}] [expr {$x1 + 2 * $half}] [expr {$y + $half}]
  $pin setPlacementStatus PLACED
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m6 ROUTED
  $encoder addPoint [expr {$x1 + $half}] $y
  $encoder addPoint [expr {$x2 - $half}] $y
  $encoder end
  incr number
}
puts [format "M6 fill: %d wires of %.2f um at y %.3f to %.3f um" $number \
  [expr {double($x2 - $x1) / $units}] [expr {double([lindex $tracks 0]) / $units}] [expr {double([lindex $tracks end]) / $units}]]

# The DEF is written ahead of extraction, which drops the router's patches.
write_def $::env(DEF_OUT)

# EXTRACTION
# Without RULES only the filled layout is written, for the filled stream.
if {$::env(RULES) eq ""} {
  exit 0
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
