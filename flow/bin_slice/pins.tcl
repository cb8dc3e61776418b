# The broadcast enters on the south edge and the list writes leave by the north
# edge, toward the four list macros that stand above the slice in two facing
# pairs. Each macro's write, drain and free-notice pins sit under its half of the
# pin channel that the pair shares. Clock, reset and scan come from the north.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $units}]

proc port_bits {block patterns} {
  set names {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  return [lsort -dictionary $names]
}

proc edge_span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}

# LIST MACRO PORTS
set quarter [expr {$width / 4}]
set spans [list \
  [list 0.04 0.245] \
  [list 0.255 0.455] \
  [list 0.545 0.745] \
  [list 0.755 0.96]]
for {set macro 0} {$macro < 4} {incr macro} {
  set bits {}
  lappend bits "lw_en\[$macro\]" "dq_valid\[$macro\]" "dq_flush\[$macro\]" "da_valid\[$macro\]"
  for {set bit 0} {$bit < 6} {incr bit} { lappend bits "lw_row\[[expr {6 * $macro + $bit}]\]" }
  for {set bit 0} {$bit < 2} {incr bit} { lappend bits "lw_mask\[[expr {2 * $macro + $bit}]\]" }
  for {set bit 0} {$bit < 32} {incr bit} { lappend bits "lw_entry\[[expr {32 * $macro + $bit}]\]" }
  for {set bit 0} {$bit < 5} {incr bit} { lappend bits "dq_block\[[expr {5 * $macro + $bit}]\]" "da_block\[[expr {5 * $macro + $bit}]\]" }
  lassign [lindex $spans $macro] from to
  set_io_pin_constraint -pin_names $bits -region [edge_span top [expr {$from * $width}] [expr {$to * $width}]]
}

# CLOCK, RESET AND SCAN
# Sixteen scan chains bring 35 pins here, which need 3.4 um at every second M5 track.
set_io_pin_constraint -pin_names [port_bits $block {core_clk core_rst_n scan_*}] \
  -region [edge_span top [expr {0.46 * $width}] [expr {0.54 * $width}]]

# BROADCAST, CREDITS AND COUNTERS
set_io_pin_constraint -pin_names [port_bits $block {pkt_* slice_id* flush_done perf_*}] \
  -region [edge_span bottom [expr {0.02 * $width}] [expr {0.98 * $width}]]
