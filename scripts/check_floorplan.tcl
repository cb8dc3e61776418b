# Holds a placed level and its flow settings to the floorplan and scan targets of
# the specification. Run in the layout tool with LEVEL, DB and CONFIG set; ends
# with exit status 1 on any failure.

set level $::env(LEVEL)
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set failures 0
set listed 0

# PENDING ROWS
# A miss listed in signoff/pending under floorplan_LEVEL_ITEM is printed as open
# and does not fail the check, as the sign-off command treats its own rows.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(floorplan_\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $channel
}

proc verdict {ok item detail} {
  upvar failures failures listed listed pending pending level level
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } elseif {"floorplan_${level}_$item" in $pending} {
    puts [format "OPEN  %-22s %s (listed in signoff/pending)" $item $detail]
    incr listed
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc um {value} {
  upvar units units
  expr {double($value) / $units}
}

# FLOW SETTINGS
set settings [dict create]
set file [open $::env(CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

# TARGETS
if {$level eq "bin_slice"} {
  set utilization_range {55.0 61.0}
  set top_layer M6
  set chain_limit 450
  set sides {
    bottom {pkt_* slice_id* pkt_credit flush_done perf_*}
    top {lw_* dq_* da_* core_clk core_rst_n scan_*}
  }
} else {
  set utilization_range {49.0 55.0}
  set top_layer M7
  set chain_limit 450
  set sides {
    left {prim_*}
    right {axi_*}
    top {apb_* core_clk apb_clk core_rst_n apb_rst_n fabric_rst_n scan_*}
  }
}

# ROUTING LAYERS
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict [expr {$max_layer eq $top_layer}] routing_layers "MAX_ROUTING_LAYER $max_layer, target $top_layer"

# UTILIZATION
# Standard cells (taps, fill and decap aside) plus macros over the core; the
# cells of a hardened block count, not its outline.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {$name eq "bin_slice"} {
    if {![info exists ::env(SLICE_CELL_AREA)]} {
      error "give SLICE_CELL_AREA, the slice's placed cell area in um2"
    }
    set area $::env(SLICE_CELL_AREA)
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
lassign $utilization_range low high
verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% of %.0f um2, target %.0f to %.0f%%" $utilization $core_area $low $high]

# PIN SIDES
set die [$block getDieArea]
set wrong {}
set on_m6 {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend on_m6 $name
      }
      set side ""
      if {[$box yMin] <= [$die yMin]} { set side bottom }
      if {[$box yMax] >= [$die yMax]} { set side top }
      if {[$box xMin] <= [$die xMin]} { set side left }
      if {[$box xMax] >= [$die xMax]} { set side right }
      dict for {wanted patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name] && $side ne $wanted} {
            lappend wrong "$name ($side)"
          }
        }
      }
    }
  }
}
verdict [expr {![llength $wrong]}] pin_sides "[llength $wrong] pins off their edge [lrange $wrong 0 4]"
verdict [expr {![llength $on_m6]}] pins_off_m6 "[llength $on_m6] signal pins on M6"

# M6 RESERVATION
# Every third M6 track must carry an obstruction over the reserved area, and no
# supply shape may touch it.
set m6 [$tech findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
if {$level eq "bin_slice"} {
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
} else {
  set area [lmap value [dict get $settings M6_RESERVE_AREA] { expr {round($value * $units)} }]
}
lassign $area x1 y1 x2 y2
set blocked [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set reserved {}
set index 0
foreach y [[$block findTrackGrid $m6] getGridY] {
  if {$index % 3 == 0 && $y - $half >= $y1 && $y + $half <= $y2} {
    lappend reserved $y
  }
  incr index
}
set open [lmap y $reserved { expr {[dict exists $blocked $y] ? [continue] : $y} }]
verdict [expr {[llength $reserved] && ![llength $open]}] m6_reserved \
  "[llength $reserved] reserved tracks, [llength $open] without a blockage"
set touched 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set low [expr {$middle - $half}]
        set high [expr {$middle + $half}]
      } else {
        set layers [list [[$box getTechLayer] getName]]
        set low [$box yMin]
        set high [$box yMax]
      }
      if {"M6" ni $layers || [$box xMax] < $x1 || [$box xMin] > $x2} continue
      foreach y $reserved {
        if {$low < $y + $half + 32 && $high > $y - $half - 32} {
          incr touched
        }
      }
    }
  }
}
verdict [expr {!$touched}] m6_supply_clear "$touched supply shapes on or beside a reserved track"

# MACROS AND CHANNELS
if {$level ne "bin_slice"} {
  set slices {}
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "bin_slice"} {
      lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] $name]
      if {[$inst getOrient] ne "R0"} { lappend bad "$name [$inst getOrient]" }
    }
    if {[regexp {u_ram_([0-3])\W+u_macro$} $name -> macro] && $master eq "fakeregfile_64x64"} {
      set wanted [expr {$macro % 2 ? "R0" : "MY"}]
      if {[$inst getOrient] ne $wanted} { lappend bad "$name [$inst getOrient]" }
    }
  }
  verdict [expr {![llength $bad]}] macro_orientation "[llength $bad] macros turned wrongly [lrange $bad 0 3]"
  set slices [lsort -integer -index 0 $slices]
  set widest 0.0
  set rows [lsort -unique [lmap slice $slices { lindex $slice 2 }]]
  for {set i 1} {$i < [llength $slices]} {incr i} {
    set gap [um [expr {[lindex $slices $i 0] - [lindex $slices [expr {$i - 1}] 1]}]]
    set widest [expr {max($widest, $gap)}]
  }
  verdict [expr {[llength $slices] == 8 && [llength $rows] == 1 && $widest <= 10.0}] channels \
    [format "%d slices in %d rows, widest channel %.2f um" [llength $slices] [llength $rows] $widest]
}

# SCAN CHAINS
# Links are followed through the buffers and inverters that placement puts on
# ports and long nets. Returns the scan flop whose SI the net reaches, and whether it
# reaches the given port.
proc follow {net port} {
  set flop ""
  set reached 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    if {$port ne "NULL" && [$port getNet] eq $net} {
      set reached 1
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SI"} {
        set flop $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $flop $reached
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set lengths {}
set broken {}
for {set chain 0} {1} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} break
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  set length 0
  set reached 0
  while {1} {
    lassign [follow $net $scan_out] next reached
    if {$next eq "" || $length > [dict size $flops]} break
    dict incr flops [$next getName]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$length && !$reached} {
    lappend broken $chain
  }
  if {$length} {
    lappend lengths $length
  }
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict [expr {[llength $lengths] && $longest <= $chain_limit}] chain_length \
  "[llength $lengths] chains, longest $longest flops, limit $chain_limit"
verdict [expr {!$unchained && ![llength $broken]}] chain_links \
  "$unchained scan flops off every chain, [llength $broken] chains not ending on their scan_out"

if {$failures} {
  puts "CHECK FAIL $level: $failures failed"
} elseif {$listed} {
  puts "CHECK OPEN $level: $listed listed as pending"
} else {
  puts "CHECK PASS $level"
}
exit [expr {$failures ? 1 : 0}]
