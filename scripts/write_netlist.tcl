read_db $::env(DB)
write_verilog $::env(NETLIST)

# SCAN OUTPUTS
# The RTL ties scan_out low and the flow stitches the chains onto it, so the
# equivalence copy turns the scan_out ports into inner nets. The flow marks port
# nets dont_touch, which would refuse the change, and the database is not saved.
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
  if {[string match {scan_out*} [$term getName]]} {
    set net [$term getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
    odb::dbBTerm_destroy $term
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 920 "no scan_out port in [$block getName]"
}
write_verilog $::env(NETLIST_NO_SCAN)
