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
