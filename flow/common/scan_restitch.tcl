# Chains are stitched again once the clock tree stands, so that a link joins
# two flops of one clock leaf wherever it can. A link between leaves carries
# their skew into shift hold, and every such link took hold buffers. Each chain
# keeps its ports and its clock domain; the flops of a domain are shared out
# again among that domain's chains in equal parts.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set limit $::env(SCAN_MAX_LENGTH)
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set gate_penalty [expr {round($::env(SCAN_GATE_PENALTY) * $units)}]

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# The flop whose SI a net reaches through repeaters, or the scan output.
proc next_link {net} {
  set queue [list $net]
  set seen {}
  set found {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend found [list port $term] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      }
    }
  }
  return $found
}

# The clock leaf of a flop, and the first clock gate above it.
proc clock_path {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $leaf [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list $leaf undriven] }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [list $leaf [$cell getName]]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} { set input [$cell findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return [list $leaf unknown] }
    set net [$input getNet]
  }
  return [list $leaf unknown]
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return undriven }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} { set input [$cell findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return unknown }
    set net [$input getNet]
  }
  return unknown
}

# PRESENT CHAINS
# Each chain is traced from its scan input. The pin that feeds the scan output
# is the last repeater input, or the port, that serves the chain alone.
set plan [dict create]
set crossings_before 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 914 "restitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set found [next_link [$scan_in getNet]]
  if {[llength $found] != 1 || [lindex $found 0 0] ne "flop"} {
    utl::error FLW 915 "restitch: scan_in\[$chain\] does not lead to one flop"
  }
  set first [lindex $found 0 1]
  set head [[$first findITerm SI] getNet]
  set flops {}
  set flop $first
  while {1} {
    lappend flops $flop
    if {[llength $flops] > $limit} {
      utl::error FLW 916 "restitch: chain $chain runs past $limit flops"
    }
    set found [next_link [[$flop findITerm QN] getNet]]
    if {[llength $found] != 1} {
      utl::error FLW 917 "restitch: the link after [$flop getName] reaches [llength $found] scan pins"
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 918 "restitch: chain $chain ends on [$item getName]"
      }
      break
    }
    if {[lindex [clock_path $flop] 0] ne [lindex [clock_path $item] 0]} {
      incr crossings_before
    }
    set flop $item
  }

  set sink $scan_out
  set net [$scan_out getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} break
    set input [lindex [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }] 0]
    set sink $input
    set net [$input getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
  }

  set domain [clock_root [[$first findITerm CLK] getNet]]
  dict lappend plan $domain [list $chain $head $sink $flops]
}

# NEW ORDER
# Leaves are walked greedily from the domain's first scan input, the nearest
# leaf first, with a penalty for leaving a clock gate's subtree. Inside a leaf
# the flops follow the nearest neighbour.
proc nearest {items x y} {
  set best -1
  set best_cost 0
  set index 0
  foreach item $items {
    lassign $item cost_x cost_y extra
    set cost [expr {abs($cost_x - $x) + abs($cost_y - $y) + $extra}]
    if {$best < 0 || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  return $best
}

set crossings_after 0
dict for {domain entries} $plan {
  set leaves [dict create]
  set gates [dict create]
  set count 0
  foreach entry $entries {
    foreach flop [lindex $entry 3] {
      lassign [clock_path $flop] leaf gate
      lassign [$flop getLocation] x y
      dict lappend leaves $leaf [list $flop $x $y]
      dict set gates $leaf $gate
      incr count
    }
  }

  set port [$block findBTerm "scan_in\[[lindex $entries 0 0]\]"]
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set centres [dict create]
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  set gate ""
  set order {}
  set pending [dict keys $leaves]
  while {[llength $pending]} {
    set candidates [lmap leaf $pending {
      list {*}[dict get $centres $leaf] [expr {[dict get $gates $leaf] eq $gate ? 0 : $gate_penalty}]
    }]
    set pick [nearest $candidates $x $y]
    set leaf [lindex $pending $pick]
    set pending [lreplace $pending $pick $pick]
    set gate [dict get $gates $leaf]

    set members [dict get $leaves $leaf]
    while {[llength $members]} {
      set pick [nearest [lmap member $members { list [lindex $member 1] [lindex $member 2] 0 }] $x $y]
      lassign [lindex $members $pick] flop x y
      set members [lreplace $members $pick $pick]
      lappend order $flop
    }
  }

  # RELINK
  set share [llength $entries]
  set length [expr {($count + $share - 1) / $share}]
  if {$length > $limit} {
    utl::error FLW 919 "restitch: $count flops of $domain in $share chains gives $length a chain, over $limit"
  }
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }

  # PARTS TO CHAINS
  # The walk is cut into equal parts. Where SCAN_PARTS_TO_PORTS is 1, each part
  # goes to the chain whose scan ports lie nearest its first and last flop, the
  # closest pair first. In walk order, a part can end far from its chain's scan
  # output, whose func-mode path then misses its budget (the top's chain 34).
  set parts {}
  set start 0
  for {set index 0} {$index < $share} {incr index} {
    set size [expr {$count / $share + ($index < $count % $share ? 1 : 0)}]
    lappend parts [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size
  }
  set pairs {}
  set part_index 0
  foreach members $parts {
    lassign [[lindex $members 0] getLocation] first_x first_y
    lassign [[lindex $members end] getLocation] last_x last_y
    set entry_index 0
    foreach entry $entries {
      set chain [lindex $entry 0]
      set in_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set out_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
      set cost [expr {abs(([$in_box xMin] + [$in_box xMax]) / 2 - $first_x) +
                      abs(([$in_box yMin] + [$in_box yMax]) / 2 - $first_y) +
                      abs(([$out_box xMin] + [$out_box xMax]) / 2 - $last_x) +
                      abs(([$out_box yMin] + [$out_box yMax]) / 2 - $last_y)}]
      lappend pairs [list $cost $part_index $entry_index]
      incr entry_index
    }
    incr part_index
  }
  set part_of [dict create]
  set taken [dict create]
  if {![info exists ::env(SCAN_PARTS_TO_PORTS)] || $::env(SCAN_PARTS_TO_PORTS) != 1} {
    for {set index 0} {$index < $share} {incr index} {
      dict set part_of $index $index
    }
    set pairs {}
  }
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost part_index entry_index
    if {[dict exists $part_of $entry_index] || [dict exists $taken $part_index]} continue
    dict set part_of $entry_index $part_index
    dict set taken $part_index 1
  }

  set entry_index 0
  foreach entry $entries {
    lassign $entry chain head sink
    set members [lindex $parts [dict get $part_of $entry_index]]
    incr entry_index
    set previous $head
    set previous_leaf ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
        $output connect $previous
      }
      set leaf [lindex [clock_path $flop] 0]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_after }
      set previous_leaf $leaf
    }
    $sink disconnect
    $sink connect $previous
    utl::info FLW 923 "restitch: chain $chain of $domain has [llength $members] flops"
  }
}

# STRANDED REPEATERS
# Repeaters that fed only scan inputs now drive nothing.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [$inst isFixed] || [$inst isDoNotTouch]} continue
    set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
    if {[llength $outputs] != 1} continue
    set net [[lindex $outputs 0] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    set again 1
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 924 "restitch: links between clock leaves $crossings_before before, $crossings_after after; $removed repeaters removed"
