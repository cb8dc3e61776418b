# HOLD ECO ON SCAN INPUTS
# After routing, scan shift hops between the drains of neighbouring slices
# missed hold by up to 12 ps at sign-off (run 025), which the repair at global
# route could not mend in the packed north band. Each scan input under
# HOLD_ECO_MARGIN at the fast corner gets buffers in front of it, and only the
# nets that these buffers or the legalizer touched are routed again.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_hold.spef

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set margin $::env(HOLD_ECO_MARGIN)
set step $::env(HOLD_ECO_STEP)

# A data input takes the buffers only where its setup slack covers them
# three times over, as a buffer is about three times slower at SS than at FF.
set needs [dict create]
set refused 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp {/(SI|D)$} $name -> kind]} continue
  set count [expr {min(4, int(ceil(($margin - [get_property $path slack]) / $step)))}]
  if {$kind eq "D"} {
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {![llength $setup] || [get_property $setup slack] < 3 * $count * $step + $margin} {
      incr refused
      continue
    }
  }
  dict set needs $name $count
}
utl::info FLW 970 [format "hold eco: %d inputs under %.1f ps, %d left for their setup, hold WNS %.1f ps" \
  [dict size $needs] $margin $refused [worst_slack -min]]

if {[dict size $needs]} {
  remove_fillers

  # The legalizer may move neighbours to make room. Their nets are routed
  # again with the new ones.
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }

  global_route -start_incremental
  set touched {}
  set inserted 0
  dict for {name count} $needs {
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    lappend touched [[$iterm getNet] getName]
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins $pin \
        -location $location -buffer_name hold_eco -net_name hold_eco
      incr inserted
    }
  }
  detailed_placement -max_displacement {100 20}

  set moved 0
  dict for {name location} $before {
    set inst [$block findInst $name]
    if {[$inst getLocation] eq $location} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched [$net getName]
      }
    }
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_hold_eco.rpt -verbose 0

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_hold.spef
  read_spef $::env(RESULTS_DIR)/5_2_hold.spef
  utl::info FLW 971 [format "hold eco: %d buffers on %d inputs, %d cells moved; hold WNS %.1f ps, setup WNS %.1f ps" \
    $inserted [dict size $needs] $moved [worst_slack -min] [worst_slack -max]]
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
    > $::env(REPORTS_DIR)/5_route_hold_eco.rpt
}
