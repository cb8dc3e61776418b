source [file join [file dirname [info script]] ../../scripts/signoff/scan_def_read.tcl]

set out $::env(OUT)
file delete $out
read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]

# PARTITION CHAINS
# A chain through a hardened partition leaves it on the scan output that the
# partition's own scan DEF pairs with the scan input it entered on.
set partition_design ""
set partition_chains [dict create]
if {[info exists ::env(PARTITION_SCAN_DEF)] && $::env(PARTITION_SCAN_DEF) ne ""} {
  set partition [read_scan_def $::env(PARTITION_SCAN_DEF)]
  set partition_design [dict get $partition design]
  foreach chain [dict get $partition chains] {
    set bits 0
    foreach element [dict get $chain elements] { incr bits [lindex $element 3] }
    dict set partition_chains [lindex [dict get $chain start] 1] \
      [list [lindex [dict get $chain stop] 1] $bits [dict get $chain partition]]
  }
}

# CLOCK DOMAINS
# Each chain's PARTITION is the clock port of its flops, traced back through
# buffers, inverters and clock gates, so that a reordering tool swaps flops
# only between chains of one domain. A chain through a partition instance is
# named by the instance and the partition's own domain (u_slice_0/core_clk).
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# SCAN LOADS
# The scan inputs that a net reaches through buffers, inverters and hold
# buffers: flop SI pins, partition scan inputs and scan output ports. Other
# loads of a flop's output are its function and are passed over.
proc scan_loads {net} {
  set loads {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend loads [list PIN [$term getName]] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI" || ([$master getType] eq "BLOCK" && [string match scan_in* $pin])} {
        lappend loads [list $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# CHAINS
set scan_ins [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}
}]]
if {![llength $scan_ins]} {
  utl::error FLW 945 "scan DEF: $design has no scan_in port"
}
set chains {}
set visited [dict create]
foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set elements {}
  set domains {}
  while {1} {
    set loads [scan_loads $net]
    if {![llength $loads]} {
      utl::error FLW 946 "scan DEF: the chain from $port ends after [llength $elements] elements without reaching a scan output"
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads { lassign $load inst pin; expr {$inst eq "PIN" ? $pin : "[$inst getName]/$pin"} }]
      utl::error FLW 946 "scan DEF: the chain from $port branches after [llength $elements] elements to [lrange $names 0 3]"
    }
    lassign [lindex $loads 0] inst pin
    if {$inst eq "PIN"} {
      set stop $pin
      break
    }
    set name [$inst getName]
    if {[dict exists $visited $name/$pin]} {
      utl::error FLW 947 "scan DEF: the chain from $port meets $name/$pin, which is already on [dict get $visited $name/$pin]"
    }
    dict set visited $name/$pin $port
    if {$pin eq "SI"} {
      set output [$inst findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} { set output [$inst findITerm Q] }
      if {$output eq "NULL"} {
        utl::error FLW 948 "scan DEF: the chain from $port reaches $name, which has neither QN nor Q"
      }
      lappend elements [list $name SI [[$output getMTerm] getName] 1]
      dict set domains [clock_root [[$inst findITerm CLK] getNet]] 1
      set net [$output getNet]
    } else {
      set master [[$inst getMaster] getName]
      if {$master ne $partition_design || ![dict exists $partition_chains $pin]} {
        utl::error FLW 949 "scan DEF: the chain from $port enters $name ($master) on $pin, and no partition scan DEF gives that chain"
      }
      lassign [dict get $partition_chains $pin] exit bits domain
      lappend elements [list $name $pin $exit $bits]
      dict set domains $name/$domain 1
      set net [[$inst findITerm $exit] getNet]
    }
  }
  if {![llength $elements]} {
    utl::error FLW 940 "scan DEF: the chain from $port reaches $stop through no flop"
  }
  set domain [lindex [dict keys $domains] 0]
  if {[dict size $domains] != 1 || $domain eq "" || [string match */ $domain]} {
    utl::error FLW 941 "scan DEF: the chain from $port is not in one known clock domain ([join [dict keys $domains] {, }])"
  }
  lappend chains [list $port $stop $elements $domain]
}

# DEF
set file [open $out.tmp w]
puts $file "VERSION 5.8 ;"
puts $file "DIVIDERCHAR \"/\" ;"
puts $file "BUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN $design ;"
puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;\n"
puts $file "SCANCHAINS [llength $chains] ;"
set flops 0
set through 0
foreach chain $chains {
  lassign $chain port stop elements domain
  regexp {\[(\d+)\]} $port -> index
  puts $file "- chain_$index"
  puts $file "  + PARTITION $domain"
  puts $file "  + START PIN $port"
  puts $file "  + ORDERED"
  foreach element $elements {
    lassign $element name in exit bits
    if {$in eq "SI"} {
      puts $file "    $name ( IN SI ) ( OUT $exit )"
      incr flops
    } else {
      puts $file "    $name ( IN $in ) ( OUT $exit ) ( BITS $bits )"
      incr through
    }
  }
  puts $file "  + STOP PIN $stop ;"
}
puts $file "END SCANCHAINS\n\nEND DESIGN"
close $file
file rename -force $out.tmp $out
utl::info FLW 942 "scan DEF: $design has [llength $chains] chains with $flops flops of its own and $through partition segments, written to $out"
