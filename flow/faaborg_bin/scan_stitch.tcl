# The top's own chains take scan ports 0 to TOP_SCAN_CHAINS-1; the slices'
# ports are wired to their own chains in the RTL.
set ::env(SCAN_CHAINS) $::env(TOP_SCAN_CHAINS)
source [file join $::env(COMMON_DIR) scan_stitch.tcl]

# The constraints time scan port 0 against apb_clk, so its chain must be the
# APB domain's.
set first [[[ord::get_db_block] findBTerm "scan_in\[0\]"] getNet]
foreach term [$first getITerms] {
  set clock [[[$term getInst] findITerm CLK] getNet]
  if {[llength [$clock getBTerms]] && [[lindex [$clock getBTerms] 0] getName] ne "apb_clk"} {
    utl::error FLW 936 "scan chain 0 is not in the apb_clk domain"
  }
}
