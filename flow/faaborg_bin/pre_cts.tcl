# The tree builder would put the SRAMs on a macro tree of their own, clocked far
# from the registers around them, and hold repair would then need thousands of
# buffers. So their clock pins leave the clock net here, and post_cts.tcl hangs
# them on the register tree.
set_wire_rc -clock -layer M5

set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  foreach pin {clk wclk rclk} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$term getNet] getName]]
    $term disconnect
  }
}
utl::info FLW 940 "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
