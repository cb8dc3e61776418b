# Each SRAM clock pin joins the output net of the nearest ungated buffer of the
# register tree. A list macro joins the net one level nearer the root, so it
# is clocked ahead of the slice flops that write it and of the drain flops
# that read it, and its hold is met by skew.

set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# Walks from a tree buffer towards the root through buffers alone. Returns the
# nets on the way, nearest first, or nothing if the path passes a clock gate.
proc nets_to_root {buffer} {
  set nets {}
  set inst $buffer
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return {} }
    lappend nets $net
    if {[llength [$net getBTerms]]} { return $nets }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
  }
  return {}
}

# UNGATED TREE BUFFERS
# Nearly every register sits behind a clock gate, so the SRAMs hang on the
# ungated part of the tree that feeds the gates. A pin there arrives earlier
# than the gated registers by about the gate and its subtree.
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set path [nets_to_root $inst]
  if {![llength $path] || [[lindex [[lindex $path end] getBTerms] 0] getName] ne "core_clk"} continue
  lassign [$inst getLocation] x y
  lappend taps [list $inst $x $y [$output getNet] $path]
}
if {![llength $taps]} {
  utl::error FLW 941 "clock: no ungated buffer of core_clk found"
}

# SRAM CLOCK PINS
set early 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $taps {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  lassign [lindex $best 1] buffer x y leaf_net path
  set target $leaf_net
  if {[string match fakeregfile* [[$inst getMaster] getName]]} {
    set target [lindex $path 0]
    incr early
  }
  [$inst findITerm $pin] connect $target
}
utl::info FLW 942 "clock: [llength $::sram_clock_pins] SRAM clock pins on the register tree, $early of them one level early"

# REPAIR
# Port budgets follow the built tree, so the constraints are read again with
# propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
