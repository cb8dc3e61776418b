# Figures of the placed top: flat utilization, slice channels, macro legality,
# and timing at SS with scan, clock gates, derates and uncertainty in.

set out $::env(REPORTS)
file mkdir $out

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global units
  expr {double($value) / $units}
}

# TIMING
report_checks -path_delay max -group_path_count 30 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# CELLS AND MACROS
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    if {[$master getName] eq "bin_slice"} {
      lappend slices $inst
    } else {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
}

# The slices count by their own standard cells, as flat utilization asks.
set slice_cell_area [expr {[llength $slices] * $::env(SLICE_CELL_AREA)}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set flat [expr {100.0 * ($cell_area + $slice_cell_area + $macro_area) / $core_area}]

# SLICE CHANNELS
set boxes {}
foreach slice $slices {
  set box [$slice getBBox]
  lappend boxes [list [um [$box xMin]] [um [$box xMax]] [$slice getName] [$slice getOrient]]
}
set boxes [lsort -real -index 0 $boxes]
set channels {}
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lappend channels [format %.3f [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
}

# MACRO LEGALITY
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
foreach item $boxes {
  if {[lindex $item 3] ne "R0"} {
    lappend faults "[lindex $item 2] is [lindex $item 3], not R0"
  }
}

set fh [open $out/summary.txt w]
puts $fh [format "setup_worst_slack_ps %.1f" $wns]
puts $fh [format "setup_tns_ps %.1f" $tns]
puts $fh [format "hold_worst_slack_ps %.1f" $hold]
puts $fh "top_cells $cells"
puts $fh [format "top_cell_area_um2 %.1f" $cell_area]
puts $fh [format "slice_cell_area_um2 %.1f" $slice_cell_area]
puts $fh [format "sram_area_um2 %.1f" $macro_area]
puts $fh [format "die_um %.3f x %.3f" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts $fh [format "core_area_um2 %.1f" $core_area]
puts $fh [format "flat_utilization_pct %.1f" $flat]
puts $fh "slice_channels_um $channels"
puts $fh "macros [llength $macros]"
puts $fh "macro_faults [llength $faults]"
foreach fault $faults {
  puts $fh "  $fault"
}
close $fh
puts [exec cat $out/summary.txt]
