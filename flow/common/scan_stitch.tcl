# Chains are stitched by location after the first global placement. The flops are
# cut into SCAN_CHAINS bands of equal count from south to north, and each band is
# walked in a serpentine of narrow strips. SDFH has only QN, so every link inverts.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_MAX_LENGTH)

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $limit} {
  utl::error FLW 910 "scan: $count flops in $chains chains gives $length a chain, over $limit"
}

# BANDS AND STRIPS
set strip [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 5}]
set flops [lsort -integer -index 2 $flops]
set chain 0
for {set first 0} {$first < $count} {incr first $length} {
  set band [lrange $flops $first [expr {$first + $length - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  # LINKS
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 911 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach item $keyed {
    set inst [lindex $item 2]
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the port leaves its tie net and joins the last link.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set terms [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $terms] <= 1} {
      foreach term $terms {
        if {[string match TIE* [[[$term getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$term getInst]
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous
  utl::info FLW 912 "scan: chain $chain has [llength $keyed] flops"
  incr chain
}
