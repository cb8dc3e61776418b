# LAST-VIOLATIONS ECO
# Runs after the threshold swap, on the routed and filled layout, with the
# extraction that the swap read back. Two edits, each checked against the
# other corner before it is made:
# - a hold buffer on a path that misses setup is taken out where the
#   endpoint's hold slack covers the buffer's delay at FF with ECO_LAST_MARGIN
#   to spare (run 041: hold169213 cost 16.6 ps of setup at SS on axi_wready
#   into u_axi.outstanding_q[5], whose hold slack was 37.6 ps);
# - an endpoint under ECO_LAST_MARGIN of hold gets buffers at its pin where
#   its setup slack covers them three times over (run 041: two scan inputs
#   of the setup unit, -4.7 and -1.1 ps at FF).
# Only the new cells move; the edited nets are routed again.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $::env(ECO_LAST_MARGIN)
set step $::env(HOLD_ECO_STEP)

proc shorted_nets {report} {
  set nets {}
  set file [open $report]
  set short 0
  foreach line [split [read $file] \n] {
    if {[regexp {violation type: (\S+)} $line -> type]} {
      set short [expr {$type eq "Short"}]
    } elseif {$short && [regexp {srcs:} $line]} {
      foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

proc eco_last_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco.spef
  read_spef $::env(RESULTS_DIR)/6_eco.spef
}

proc eco_last_slack {pin delay} {
  set path [find_timing_paths -to $pin -path_delay $delay]
  if {![llength $path]} { return 1e9 }
  return [get_property $path slack]
}

utl::info FLW 980 [format "eco last: before, setup WNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [worst_slack -min]]

# CLOCK LEAVES OF LATE LAUNCH REGISTERS
# The tree builder balances gated branches coarsely. On run 044 two leaf
# buffers behind stage clock gate 4, each 30 um of wire from its driver, put
# their registers' clock at 617 ps at SS against 585 to 590 ps for the rest of
# that gate's branch, and the paths that they launch into the branch of gate 5
# missed setup by 4.1 ps. A leaf buffer that launches a path under
# clock_margin takes its LVT or SLVT twin, which has the same footprint and
# pins, so no wire moves. Of the leaf's flavours, the one kept is that with the
# largest least setup slack over the paths into and out of the leaf's
# registers, counted up to 10 ps over clock_margin, if it is better by 1 ps
# than the slower ones. Paths out of the registers may not fall under
# ECO_LAST_MARGIN of hold (or under their least hold slack, if that was less),
# except at up to scan_budget scan inputs in all, which the padding below
# mends. The setup column is packed: on a trial that left 45 endpoints to pad,
# 48 new buffers were placed up to 153 um from their pins, and functional
# paths that they padded missed setup by up to 133.5 ps.
set clock_margin 20.0
set cap $clock_margin
set scan_budget 10

proc eco_leaf_sinks {inst} {
  set sinks {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} continue
    lappend sinks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $sinks
}

# Least setup slack into and out of the leaf's registers, and the hold
# endpoints under floor that paths out of them reach: scan inputs apart from
# the others.
proc eco_leaf_state {sinks floor} {
  set into 1e9
  set out 1e9
  set scan {}
  set other {}
  foreach clock $sinks {
    set cell [get_cells -of_objects $clock]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set into [expr {min($into, [eco_last_slack $pin max])}]
    }
    foreach path [find_timing_paths -from $clock -path_delay max] {
      set out [expr {min($out, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -from $clock -path_delay min -group_path_count 50 -endpoint_path_count 1 \
        -slack_max [expr {$floor - 0.1}]] {
      set end [get_full_name [get_property $path endpoint]]
      if {[string match */SI $end]} { lappend scan $end } else { lappend other $end }
    }
  }
  return [list [expr {min($into, $out)}] [lsort -unique $scan] [lsort -unique $other]]
}

# Each round takes the leaves of the paths left under the margin, each leaf
# once, until a round finds no new one. Only leaves later than the mean clock
# arrival at the registers are made faster, so that none moves away from it.
set arrivals 0.0
set count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set arrivals [expr {$arrivals + [get_property $pin arrival_max_rise]}]
  incr count
}
set mean_arrival [expr {$arrivals / max(1, $count)}]
utl::info FLW 987 [format "eco last: mean clock arrival %.1f ps over %d register clock pins" $mean_arrival $count]
set leaves [dict create]
set swapped_leaves {}
for {set round 1} {$round <= 4} {incr round} {
  set fresh {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $clock_margin] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    foreach clock [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
      set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[string match clkbuf_leaf* $name] && ![dict exists $leaves $name]} {
        dict set leaves $name 1
        lappend fresh [list $name [get_property $path slack]]
      }
    }
  }
  if {![llength $fresh]} break
  # The leaf of the worst path first, as the scan budget is shared.
  foreach entry [lsort -real -index 1 $fresh] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem flavour]} continue
    if {[get_property [get_pins $name/Y] arrival_max_rise] <= $mean_arrival} continue
    set sinks [eco_leaf_sinks $inst]
    # The hold floor is ECO_LAST_MARGIN, or the leaf's least hold slack out of
    # its registers if that is less.
    set hold_floor $margin
    foreach path [find_timing_paths -from $sinks -path_delay min] {
      set hold_floor [expr {min($hold_floor, [get_property $path slack])}]
    }
    lassign [eco_leaf_state $sinks $hold_floor] best scan_before other_before
    set start $best
    set choice $master
    foreach twin_flavour [expr {$flavour eq "R" ? {L SL} : {SL}}] {
      set twin [[ord::get_db] findMaster $stem$twin_flavour]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      lassign [eco_leaf_state $sinks $hold_floor] least scan other
      set new_scan [llength $scan]
      if {![llength $other] && $new_scan <= $scan_budget &&
          min($least, $cap) > min($best, $cap) + 1.0} {
        set best $least
        set choice $twin
        set pads $new_scan
      }
    }
    $inst swapMaster $choice
    if {$choice ne $master} {
      set scan_budget [expr {$scan_budget - $pads}]
      lappend swapped_leaves "$name [$master getName] [$choice getName]"
      utl::info FLW 985 [format "eco last: round %d, clock leaf %s to %s, %d registers, least setup slack %.1f ps to %.1f ps" \
        $round $name [$choice getName] [llength $sinks] $start $best]
    }
  }
}
utl::info FLW 986 [format "eco last: %d of %d clock leaves of paths under %.1f ps to a faster flavour; setup WNS %.1f ps, hold WNS %.1f ps" \
  [llength $swapped_leaves] [dict size $leaves] $clock_margin [worst_slack -max] [worst_slack -min]]

# CLOCK LEAVES OF EARLY CAPTURE REGISTERS
# With the reserved M6 tracks filled, the beat chain from the first drains into
# the writer's queues lost 8.2 ps at SS on run 050 and missed by 6.8 ps, while
# the flow read +1.4 ps; its cells are SLVT already. The queues' registers are
# clocked earlier than the mean arrival. A leaf buffer that clocks the capture
# register of a path under clock_margin, and ends earlier than the mean, takes
# its slower twin (SLVT to LVT to RVT, same footprint and pins) where the
# least setup slack into and out of its registers gains 1 ps, counted up to
# cap, and no functional hold path into or out of its registers falls under
# the hold floor (ECO_LAST_MARGIN, or the least slack there before, if that
# was less). Scan inputs that fall under ECO_LAST_MARGIN count against the
# same scan_budget as above, and the padding below mends them.

# Least hold slack into and out of the leaf's registers on functional
# endpoints, and the scan inputs under floor among the rest.
proc eco_leaf_hold {sinks floor} {
  set least 1e9
  set scan {}
  foreach clock $sinks {
    set cell [get_cells -of_objects $clock]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      set slack [eco_last_slack $pin min]
      if {[string match */SI [get_full_name $pin]]} {
        if {$slack < $floor} { lappend scan [get_full_name $pin] }
      } else {
        set least [expr {min($least, $slack)}]
      }
    }
    foreach path [find_timing_paths -from $clock -path_delay min -group_path_count 50 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[string match */SI $end]} {
        if {$slack < $floor} { lappend scan $end }
      } else {
        set least [expr {min($least, $slack)}]
      }
    }
  }
  return [list $least [lsort -unique $scan]]
}

set slowed_leaves {}
set seen [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set fresh {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $clock_margin] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    foreach clock [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock == 1"] {
      set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
      if {[llength $driver] != 1} continue
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[string match clkbuf_leaf* $name] && ![dict exists $seen $name] && ![dict exists $leaves $name]} {
        dict set seen $name 1
        lappend fresh [list $name [get_property $path slack]]
      }
    }
  }
  if {![llength $fresh]} break
  foreach entry [lsort -real -index 1 $fresh] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem flavour]} continue
    if {[get_property [get_pins $name/Y] arrival_max_rise] >= $mean_arrival} continue
    set sinks [eco_leaf_sinks $inst]
    lassign [eco_leaf_hold $sinks $margin] least_hold scan_before
    set hold_floor [expr {min($margin, $least_hold)}]
    set best [lindex [eco_leaf_state $sinks $hold_floor] 0]
    set start $best
    set choice $master
    foreach twin_flavour [expr {$flavour eq "SL" ? {L R} : {R}}] {
      set twin [[ord::get_db] findMaster $stem$twin_flavour]
      if {$twin eq "NULL"} continue
      $inst swapMaster $twin
      set least [lindex [eco_leaf_state $sinks $hold_floor] 0]
      lassign [eco_leaf_hold $sinks $margin] hold scan
      set new_scan [llength [lmap end $scan { expr {$end in $scan_before ? [continue] : $end} }]]
      if {$hold >= $hold_floor && $new_scan <= $scan_budget && min($least, $cap) > min($best, $cap) + 1.0} {
        set best $least
        set choice $twin
        set pads $new_scan
      }
    }
    $inst swapMaster $choice
    if {$choice ne $master} {
      set scan_budget [expr {$scan_budget - $pads}]
      lappend slowed_leaves "$name [$master getName] [$choice getName]"
      utl::info FLW 988 [format "eco last: round %d, capture leaf %s to %s, %d registers, least setup slack %.1f ps to %.1f ps" \
        $round $name [$choice getName] [llength $sinks] $start $best]
    }
  }
}
utl::info FLW 989 [format "eco last: %d of %d capture leaves of paths under %.1f ps to a slower flavour; setup WNS %.1f ps, hold WNS %.1f ps" \
  [llength $slowed_leaves] [dict size $seen] $clock_margin [worst_slack -max] [worst_slack -min]]

set report [open $::env(REPORTS_DIR)/eco_clock_leaves.txt w]
foreach line $swapped_leaves { puts $report "launch $line" }
foreach line $slowed_leaves { puts $report "capture $line" }
close $report

# HOLD BUFFERS ON SETUP PATHS
set removals {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_property $path endpoint]
  set hold [eco_last_slack $end min]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]]} continue
    if {[lsearch -exact $removals $name] >= 0} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {$hold - $delay < $margin} continue
    lappend removals $name
    set hold [expr {$hold - $delay}]
  }
}

# BUFFERS AT HOLD ENDPOINTS
set needs [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp {/(SI|D)$} $name]} continue
  set count [expr {min(4, int(ceil(($margin - [get_property $path slack]) / $step)))}]
  if {[eco_last_slack $pin max] < 3 * $count * $step + $margin} continue
  dict set needs $name $count
}
utl::info FLW 981 [format "eco last: %d hold buffers to take out of setup paths, %d endpoints to pad for hold" \
  [llength $removals] [dict size $needs]]

if {[llength $removals] || [dict size $needs]} {
  # The final stage has no FILL_CELLS, so the fill goes back with the masters
  # that the fill step used.
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [[$inst getMaster] getName]
    }
  }
  set fillers [lsort -unique $fillers]
  remove_fillers
  global_route -start_incremental
  set touched {}
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }

  foreach name $removals {
    set inst [$block findInst $name]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend touched $input
  }

  dict for {name count} $needs {
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins $pin \
        -location $location -buffer_name hold_last -net_name hold_last
    }
  }

  # Only the new buffers move.
  set placed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed $inst
      }
    } else {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
      }
    }
  }
  detailed_placement -max_displacement {40 10}
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }

  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set drc_report $::env(REPORTS_DIR)/6_eco_last_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 0
  for {set try 1} {$try <= 3} {incr try} {
    set shorted [shorted_nets $drc_report]
    if {![llength $shorted]} break
    utl::info FLW 982 "eco last: short on [join $shorted {, }]; routing them again ($try)"
    global_route -start_incremental
    foreach name $shorted {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -allow_congestion
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $drc_report -verbose 0
  }
  if {[llength [shorted_nets $drc_report]]} {
    utl::error FLW 983 "eco last: shorts left on [join [shorted_nets $drc_report] {, }]"
  }
  filler_placement $fillers
  eco_last_extract
}

utl::info FLW 984 [format "eco last: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
