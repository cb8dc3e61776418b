set failures 0

proc verdict {ok item detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

foreach path [concat $::env(LEFS) $::env(DEF) $::env(BLOCK_DEF)] {
  if {![file exists $path]} {
    puts "CHANNELS FAIL: missing input $path"
    exit 1
  }
}
if {[file extension $::env(DEF)] eq ".odb"} {
  read_db $::env(DEF)
} else {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set physical {^(TAPCELL|FILLER|DECAP)}

# BLOCK CELL AREA
# Standard cells of the block's own layout, taps, fill and decap aside.
set block_cells 0
set block_area 0.0
set file [open $::env(BLOCK_DEF)]
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set inside 1 }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
  if {[regexp $physical $name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    puts "CHANNELS FAIL: no LEF for $name of $::env(BLOCK_DEF)"
    exit 1
  }
  incr block_cells
  set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
close $file
if {!$block_cells} {
  puts "CHANNELS FAIL: no cells in $::env(BLOCK_DEF)"
  exit 1
}

# CHANNELS
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BLOCK_MASTER)} continue
  set box [$inst getBBox]
  lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
}
set slices [lsort -integer -index 0 $slices]
set rows [lsort -unique [lmap slice $slices { lindex $slice 2 }]]
set gaps {}
for {set i 1} {$i < [llength $slices]} {incr i} {
  lappend gaps [expr {double([lindex $slices $i 0] - [lindex $slices $i-1 1]) / $units}]
}
puts [format "%-12s %10s %10s %10s" instance x_um y_um channel_um]
foreach slice $slices gap [concat {{}} $gaps] {
  lassign $slice x1 x2 y name
  puts [format "%-12s %10.2f %10.2f %10s" $name [expr {double($x1) / $units}] [expr {double($y) / $units}] \
    [expr {$gap eq "" ? "" : [format %.2f $gap]}]]
}
set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
verdict [expr {[llength $slices] == $::env(BLOCK_COUNT) && [llength $rows] == 1 && $narrowest >= 0 && $widest <= $::env(CHANNEL_MAX)}] \
  channels [format "%d slices in %d row, channels %.2f to %.2f um, limit %.1f um" \
    [llength $slices] [llength $rows] $narrowest $widest $::env(CHANNEL_MAX)]

# FLAT UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp $physical $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {$name eq $::env(BLOCK_MASTER)} {
    set cell_area [expr {$cell_area + $block_area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign $::env(UTILIZATION_RANGE) low high
puts [format "cells %.0f um2 (each slice %.0f um2 in %d cells), macros %.0f um2, core %.0f um2" \
  $cell_area $block_area $block_cells $macro_area $core_area]
verdict [expr {$utilization >= $low && $utilization <= $high}] flat_utilization \
  [format "%.1f%%, target %.0f to %.0f%%" $utilization $low $high]

puts [expr {$failures ? "CHANNELS FAIL: $failures failed" : "CHANNELS PASS"}]
exit [expr {$failures ? 1 : 0}]
