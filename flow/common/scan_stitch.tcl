# Chains are stitched by location after global placement. The flops of
# each clock domain are cut into bands of equal count from south to north, and
# each band is walked in a serpentine of 5 um strips. SDFH has only QN, so every
# link inverts.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_MAX_LENGTH)

# SCAN FLOPS
# A chain keeps to one clock domain: each flop's clock is traced back through
# clock gates and buffers to its port.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return unknown
    }
    set net [$input getNet]
  }
  return unknown
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] [list $inst $x $y]
  }
}

# Chains are shared out by domain size, at least one each.
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set plan {}
set left $chains
set domain_count [dict size $domains]
dict for {domain flops} $domains {
  incr domain_count -1
  set share [expr {max(1, min($left - $domain_count, round(double($chains) * [llength $flops] / $total)))}]
  lappend plan $domain $share
  incr left -$share
}

set strip [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 5}]
set chain 0
foreach {domain share} $plan {
  set flops [lsort -integer -index 2 [dict get $domains $domain]]
  set count [llength $flops]
  set length [expr {($count + $share - 1) / $share}]
  if {$length > $limit} {
    utl::error FLW 910 "scan: $count flops of $domain in $share chains gives $length a chain, over $limit"
  }
  utl::info FLW 913 "scan: $domain has $count flops in $share chains"

  # BANDS AND STRIPS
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
}

