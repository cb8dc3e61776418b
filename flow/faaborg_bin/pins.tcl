# The primitive link enters on the west edge below the FIFO macros, AXI leaves
# on the east edge above the offset table, and APB, clocks, resets and scan
# come from the north. Each slice's scan ports stand above that slice.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $units}]
lassign $::env(SLICE_ORIGIN) row_x row_y
set slice_width [expr {double([[[ord::get_db] findMaster bin_slice] getWidth]) / $units}]
set pitch [expr {$slice_width + $::env(SLICE_CHANNEL)}]

proc port_bits {block patterns} {
  set names {}
  foreach term [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc lowest_macro_edge {block master_pattern} {
  set lowest {}
  foreach inst [$block getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set y [[$inst getBBox] yMin]
      if {$lowest eq "" || $y < $lowest} { set lowest $y }
    }
  }
  return $lowest
}

# WEST: PRIMITIVE LINK
set fifo_bottom [expr {double([lowest_macro_edge $block fakeram*_256x32]) / $units}]
set_io_pin_constraint -pin_names [port_bits $block {prim_*}] \
  -region [format "left:%.3f-%.3f" 4.0 [expr {$fifo_bottom - 4.0}]]

# EAST: AXI4
# In the north-east corner, beside the writer's beat queue and its port
# registers, and above the offset table.
set offset_top [expr {double([[[ord::get_db] findMaster fakeram_256x64] getHeight] + [lowest_macro_edge $block fakeram_256x64]) / $units}]
set height [expr {double([$die dy]) / $units}]
set axi_bottom [expr {max($offset_top + 4.0, $height - 4.0 - $::env(AXI_PIN_SPAN))}]
set_io_pin_constraint -pin_names [port_bits $block {axi_*}] \
  -region [format "right:%.3f-%.3f" $axi_bottom [expr {$height - 4.0}]]

# NORTH: APB, CLOCKS AND RESETS
set_io_pin_constraint -pin_names [port_bits $block {apb_p* apb_clk apb_rst_n}] \
  -region [format "top:%.3f-%.3f" 4.0 [expr {$row_x - 2.0}]]
set middle [expr {$width / 2}]
set_io_pin_constraint -pin_names [port_bits $block {core_clk core_rst_n fabric_rst_n scan_en}] \
  -region [format "top:%.3f-%.3f" [expr {$middle - 3.0}] [expr {$middle + 3.0}]]

# NORTH: SCAN
# Top chains take ports 0 to TOP_SCAN_CHAINS-1, and slice s the next
# SLICE_SCAN_CHAINS ports from TOP_SCAN_CHAINS + s * SLICE_SCAN_CHAINS.
set top_chains $::env(TOP_SCAN_CHAINS)
set slice_chains $::env(SLICE_SCAN_CHAINS)
for {set slice 0} {$slice < 8} {incr slice} {
  set names {}
  for {set chain 0} {$chain < $slice_chains} {incr chain} {
    set port [expr {$top_chains + $slice * $slice_chains + $chain}]
    lappend names "scan_in\[$port\]" "scan_out\[$port\]"
  }
  set left [expr {$row_x + $slice * $pitch}]
  set_io_pin_constraint -pin_names $names \
    -region [format "top:%.3f-%.3f" [expr {$left + 4.0}] [expr {$left + $slice_width - 4.0}]]
}
set names {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $names \
  -region [format "top:%.3f-%.3f" $row_x [expr {$width - 4.0}]]
