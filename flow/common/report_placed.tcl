# Timing with scan, clock gates, derates and uncertainty in, and the figures of
# the floorplan. Clocks are ideal before the tree and propagated after it.

set out $::env(REPORTS)
file mkdir $out

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set after_tree [expr {[info exists ::env(AFTER_TREE)] && $::env(AFTER_TREE)}]
set ::clock_tree_built $after_tree
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(ROUTED_GLOBALLY)] && $::env(ROUTED_GLOBALLY)} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# TIMING
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# STEP LOOP
set loop_slack {}
if {[info exists ::env(STEP_LOOP_REGISTERS)] && $::env(STEP_LOOP_REGISTERS) ne ""} {
  set loop_pins [get_pins -hierarchical $::env(STEP_LOOP_REGISTERS)]
  set loop_cells [get_cells -of_objects $loop_pins]
  report_checks -path_delay max -from $loop_cells -to $loop_cells -group_path_count 10 \
    -format full_clock_expanded -digits 1 > $out/step_loop.rpt
  set paths [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells]
  if {[llength $paths]} {
    set loop_slack [get_property [lindex $paths 0] slack]
  }
}

# AREA AND THRESHOLDS
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set cells 0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  incr cells
  if {[regexp {_75t_(SL|L|R)$} $name -> flavour]} {
    incr vt($flavour)
  }
}

set fh [open $out/summary.txt w]
puts $fh [format "setup_wns_ps %.1f" [expr {min($wns, 0)}]]
puts $fh [format "setup_worst_slack_ps %.1f" [expr {$wns}]]
puts $fh [format "setup_tns_ps %.1f" [expr {$tns}]]
puts $fh [format "hold_worst_slack_ps %.1f" [expr {$hold}]]
if {$loop_slack ne ""} {
  puts $fh [format "step_loop_slack_ps %.1f" [expr {$loop_slack}]]
}
puts $fh "cells $cells"
puts $fh [format "cell_area_um2 %.1f" $cell_area]
puts $fh [format "core_area_um2 %.1f" $core_area]
puts $fh [format "utilization_pct %.1f" [expr {100 * $cell_area / $core_area}]]
foreach flavour {L R SL} {
  puts $fh [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $vt($flavour) / $cells}]]
}
close $fh
puts [exec cat $out/summary.txt]
