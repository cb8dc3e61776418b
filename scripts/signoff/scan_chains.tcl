set out_dir $::env(OUT)
set limit $::env(CHAIN_LIMIT)
set partitions $::env(PARTITIONS)
set unscanned_allowed $::env(UNSCANNED)
file mkdir $out_dir

source [file join [file dirname [info script]] scan_def_read.tcl]
set scan_defs {}
foreach name {SCAN_DEF PARTITION_SCAN_DEF} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { lappend scan_defs $::env($name) }
}
foreach path [concat $::env(LEFS) $::env(NETLISTS) $scan_defs] {
  if {![file exists $path]} {
    puts "SCAN CHAINS FAIL: missing input $path"
    exit 1
  }
}
foreach lef $::env(LEFS) { read_lef $lef }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design $::env(TOP)
set block [ord::get_db_block]
set failures 0

proc verdict {ok item detail} {
  global failures
  puts [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

proc is_buffer {master} { regexp {^(BUF|HB|INV)} [$master getName] }
proc is_register {master} { regexp {^(SDF|DFF)} [$master getName] }

proc partition_of {name} {
  global partitions
  set head [lindex [split $name /] 0]
  foreach pattern $partitions {
    if {$head ne $name && [string match $pattern $head]} { return $head }
  }
  return $::env(TOP)
}

# CLOCK ROOTS
# A register's clock is traced back through buffers, inverters and clock gates
# to the port that drives it.
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return undriven }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "[$inst getName] ([[$inst getMaster] getName])" }
    set net [$input getNet]
  }
  return unknown
}

# LINKS
# Returns the scan flops whose SI a net reaches through buffers and inverters,
# with the parity of the inverters passed, and the scan outputs it reaches.
proc follow {start} {
  set flops {}
  set ports {}
  set queue [list $start 0]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net parity]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} { lappend ports [list [$term getName] $parity] }
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend flops [list $inst $parity]
      } elseif {[is_buffer $master]} {
        set flip [string match INV* [$master getName]]
        lappend queue [[$inst findITerm Y] getNet] [expr {$parity ^ $flip}]
      }
    }
  }
  list $flops $ports
}

# REGISTERS
set scan_flops [dict create]
set unscanned {}
set exempt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_register $master]} continue
  if {[$master findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  } else {
    set allowed 0
    foreach pattern $unscanned_allowed {
      if {[string match $pattern [$inst getName]]} { set allowed 1 }
    }
    if {$allowed} { incr exempt } else { lappend unscanned [$inst getName] }
  }
}

# CHAINS
set scan_ins [lsort -dictionary [lmap term [$block getBTerms] {
  expr {[string match scan_in* [$term getName]] ? [$term getName] : [continue]}
}]]
set chains {}
set traced [dict create]
set problems {}
set clocks {}
foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set parity 0
  set domains {}
  set parts {}
  set order {}
  set end ""
  while {1} {
    lassign [follow $net] flops ports
    if {[llength $flops] > 1} {
      lappend problems "$port branches after $length flops"
      break
    }
    if {![llength $flops]} {
      if {[llength $ports] == 1} {
        lassign [lindex $ports 0] end last
        set parity [expr {$parity ^ $last}]
      } else {
        lappend problems "$port reaches [llength $ports] outputs after $length flops"
      }
      break
    }
    lassign [lindex $flops 0] inst link
    set name [$inst getName]
    if {[dict get $scan_flops $name] ne ""} {
      lappend problems "$port meets $name again, which is on [dict get $scan_flops $name]"
      break
    }
    dict set scan_flops $name $port
    incr length
    set output [$inst findITerm QN]
    set flip 1
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      set output [$inst findITerm Q]
      set flip 0
    }
    set parity [expr {$parity ^ $link ^ $flip}]
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict set domains $domain 1
    dict set clocks $domain 1
    dict set parts [partition_of $name] 1
    lappend order [list $name [[$output getMTerm] getName] $domain]
    set net [$output getNet]
  }
  if {$end eq ""} continue
  lappend chains [list $port $end $length $parity [dict keys $domains] [dict keys $parts]]
  dict set traced $port [list $end $order]
}

# REPORT
puts [format "%-14s %-14s %6s  %-8s %-14s %s" scan_in scan_out flops polarity clock partition]
set longest 0
set crossing {}
foreach chain $chains {
  lassign $chain port end length parity domains parts
  puts [format "%-14s %-14s %6d  %-8s %-14s %s" $port $end $length \
    [expr {$parity ? "inverted" : "true"}] [join $domains ,] [join $parts ,]]
  set longest [expr {max($longest, $length)}]
  if {[llength $domains] > 1 || [llength $parts] > 1} { lappend crossing $port }
  if {$length == 0} { lappend problems "$port reaches $end through no flop" }
}
set off [lmap {name port} $scan_flops { expr {$port eq "" ? $name : [continue]} }]
set sizes [lsort -integer [lmap chain $chains { lindex $chain 2 }]]

verdict [expr {[llength $chains] && [llength $chains] == [llength $scan_ins] && ![llength $problems]}] chain_links \
  "[llength $chains] of [llength $scan_ins] scan inputs reach a scan output [lrange $problems 0 4]"
verdict [expr {$longest <= $limit}] chain_length \
  "lengths [lindex $sizes 0] to $longest flops, limit $limit"
verdict [expr {![llength $crossing]}] chain_domains \
  "[llength $crossing] chains cross a clock domain or a partition [lrange $crossing 0 4]"
verdict [expr {![llength $off]}] chain_cover \
  "[dict size $scan_flops] scan flops, [llength $off] on no chain [lrange $off 0 4]"
verdict [expr {![llength $unscanned]}] scan_flops \
  "$exempt exempt registers without scan ($unscanned_allowed), [llength $unscanned] others [lrange $unscanned 0 4]"

# SCAN DEF
# Every chain of the scan DEF must equal the chain traced here, flop by flop,
# from the same scan input to the same scan output. A partition instance on a
# chain stands for the chain of the partition's own scan DEF that enters on its
# IN pin, with the instance's name put before each flop.
proc is_partition_instance {name} {
  global partitions
  if {[string first / $name] >= 0} { return 0 }
  foreach pattern $partitions {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

if {[info exists ::env(SCAN_DEF)] && $::env(SCAN_DEF) ne ""} {
  set mismatches {}
  set equal 0
  set def_chains {}
  set partition_chains [dict create]
  set readable [expr {![catch {
    set def [read_scan_def $::env(SCAN_DEF)]
    set def_chains [dict get $def chains]
    if {[dict get $def design] ne $::env(TOP)} {
      lappend mismatches "the scan DEF is of [dict get $def design], not of $::env(TOP)"
    }
    if {[info exists ::env(PARTITION_SCAN_DEF)] && $::env(PARTITION_SCAN_DEF) ne ""} {
      foreach chain [dict get [read_scan_def $::env(PARTITION_SCAN_DEF)] chains] {
        dict set partition_chains [lindex [dict get $chain start] 1] $chain
      }
    }
  } message]}]
  if {!$readable} { lappend mismatches $message }

  set listed [dict create]
  foreach chain $def_chains {
    set name [dict get $chain name]
    lassign [dict get $chain start] start_kind port
    lassign [dict get $chain stop] stop_kind stop
    if {$start_kind ne "PIN" || $stop_kind ne "PIN"} {
      lappend mismatches "$name does not start and stop at ports"
      continue
    }
    if {[dict exists $listed $port]} {
      lappend mismatches "$name and [dict get $listed $port] both start at $port"
      continue
    }
    dict set listed $port $name
    if {![dict exists $traced $port]} {
      lappend mismatches "$name starts at $port, which has no complete chain in the netlist"
      continue
    }
    lassign [dict get $traced $port] end order
    set before [llength $mismatches]
    if {$stop ne $end} {
      lappend mismatches "$name stops at $stop, and the netlist's chain from $port at $end"
    }

    # Flops in order, and the clock domain that PARTITION must name
    set expected {}
    set domains [dict create]
    set inside {}
    foreach element [dict get $chain elements] {
      lassign $element inst in out bits
      if {![is_partition_instance $inst]} {
        if {$in ne "SI" || $bits != 1} {
          lappend mismatches "$name lists $inst with IN $in and BITS $bits, not a flop's SI"
        }
        if {[partition_of $inst] ne $::env(TOP)} { lappend inside $inst }
        lappend expected [list $inst $out]
        set domain [lindex $order [llength $expected]-1 2]
        if {$domain ne ""} { dict set domains $domain 1 }
        continue
      }
      if {![dict exists $partition_chains $in]} {
        lappend mismatches "$name enters $inst on $in, and no partition scan DEF gives that chain"
        continue
      }
      set inner [dict get $partition_chains $in]
      if {[lindex [dict get $inner stop] 1] ne $out || [llength [dict get $inner elements]] != $bits} {
        lappend mismatches "$name leaves $inst on $out after $bits flops, and the partition's chain from $in on\
          [lindex [dict get $inner stop] 1] after [llength [dict get $inner elements]]"
      }
      foreach flop [dict get $inner elements] {
        lassign $flop flop_name flop_in flop_out
        if {$flop_in ne "SI"} {
          lappend mismatches "the partition's chain from $in lists $flop_name with IN $flop_in, not a flop's SI"
        }
        lappend expected [list $inst/$flop_name $flop_out]
      }
      dict set domains $inst/[dict get $inner partition] 1
    }
    if {[llength $inside]} {
      lappend mismatches "$name lists [llength $inside] flops inside partitions, which belong to the partitions'\
        own scan DEFs ([lindex $inside 0] first)"
    }
    if {[dict keys $domains] ne [list [dict get $chain partition]]} {
      lappend mismatches "$name has PARTITION [dict get $chain partition], and its flops are in [join [dict keys $domains] ,]"
    }

    set netlist [lmap flop $order { lrange $flop 0 1 }]
    if {[llength $expected] != [llength $netlist]} {
      lappend mismatches "$name lists [llength $expected] flops, and the netlist's chain from $port has [llength $netlist]"
    }
    for {set index 0} {$index < min([llength $expected], [llength $netlist])} {incr index} {
      if {[lindex $expected $index] ne [lindex $netlist $index]} {
        lappend mismatches "$name has [join [lindex $expected $index] /] as flop [expr {$index + 1}],\
          and the netlist has [join [lindex $netlist $index] /]"
        break
      }
    }
    if {[llength $mismatches] == $before} { incr equal }
  }
  foreach port [dict keys $traced] {
    if {$readable && ![dict exists $listed $port]} {
      lappend mismatches "the netlist's chain from $port is missing from the scan DEF"
    }
  }
  verdict [expr {![llength $mismatches] && $equal == [llength $chains]}] scan_def \
    "$equal of [llength $chains] chains equal those of [file tail $::env(SCAN_DEF)] [lrange $mismatches 0 2]"
}

# TESTBENCH FILES
set file [open $out_dir/chains.txt w]
foreach chain $chains {
  lassign $chain port end length parity
  regexp {\[(\d+)\]} $port -> in_index
  regexp {\[(\d+)\]} $end -> out_index
  puts $file "$in_index $out_index $length $parity"
}
close $file

# Port declarations and the instance, for the testbench to include.
set widths [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [$term getIoType]
  if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
    dict set widths $name [expr {$index + 1}]
  }
}
set file [open $out_dir/scan_ports.svh w]
set tied {}
foreach name [lsort [dict keys $widths]] {
  set width [dict get $widths $name]
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $file "logic $range$name;"
  if {[dict get $directions $name] eq "INPUT" && $name ni [list scan_en scan_in {*}[dict keys $clocks]]} {
    lappend tied $name
  }
}
puts $file "\n[$block getName] dut (.*);\n"
puts $file "task automatic tie_inputs();"
foreach name $tied { puts $file "  $name = '0;" }
puts $file "endtask\n"
puts $file "task automatic set_clocks(input logic level);"
foreach name [dict keys $clocks] {
  if {[$block findBTerm $name] ne "NULL"} { puts $file "  $name = level;" }
}
puts $file "endtask"
close $file

# Macros and cells without logic get empty models.
set file [open $out_dir/stubs.v w]
set used {}
foreach inst [$block getInsts] { dict set used [$inst getMaster] 1 }
foreach master [dict keys $used] {
  set signals [lmap term [$master getMTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : $term}
  }]
  if {[$master getType] ne "BLOCK" && [llength $signals]} continue
  set buses [dict create]
  foreach term $signals {
    set name [$term getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $index} {
      dict set buses $name [list $direction $index]
    }
  }
  puts $file "module [$master getName] ("
  set lines [lmap {name info} $buses {
    lassign $info direction index
    format "  %s %s%s" $direction [expr {$index >= 0 ? "\[$index:0\] " : ""}] $name
  }]
  puts $file "[join $lines ",\n"]\n);\nendmodule\n"
}
close $file

puts [expr {$failures ? "SCAN CHAINS FAIL: $failures failed" : "SCAN CHAINS PASS"}]
exit [expr {$failures ? 1 : 0}]
