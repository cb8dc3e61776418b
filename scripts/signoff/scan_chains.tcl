set out_dir $::env(OUT)
set limit $::env(CHAIN_LIMIT)
set partitions $::env(PARTITIONS)
set unscanned_allowed $::env(UNSCANNED)
file mkdir $out_dir

foreach path [concat $::env(LEFS) $::env(NETLISTS)] {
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
set problems {}
set clocks {}
foreach port $scan_ins {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set parity 0
  set domains {}
  set parts {}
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
    set net [$output getNet]
  }
  if {$end eq ""} continue
  lappend chains [list $port $end $length $parity [dict keys $domains] [dict keys $parts]]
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
