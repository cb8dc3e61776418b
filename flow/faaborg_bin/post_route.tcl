# HOLD ECO AFTER ROUTING
# This step runs on the routed database before the fill cells. Extraction
# reads some hold paths worse than the estimates at global route did. Each
# scan or data input under HOLD_ECO_MARGIN gets buffers in front of it.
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
# Paths from input ports aim PORT_HOLD_MARGIN higher, as at global route.
set needs [dict create]
set refused 0
set port_margin [expr {$margin + $::env(PORT_HOLD_MARGIN)}]
set inputs [all_inputs -no_clocks]
set input_names [dict create]
foreach port $inputs {
  dict set input_names [get_full_name $port] 1
}
set paths [concat \
  [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] \
  [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $port_margin]]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {![regexp {/(SI|D)$} $name -> kind]} continue
  if {[dict exists $needs $name]} continue
  set start [get_full_name [get_property $path startpoint]]
  set aim [expr {[dict exists $input_names $start] ? $port_margin : $margin}]
  set count [expr {min(4, int(ceil(($aim - [get_property $path slack]) / $step)))}]
  if {$kind eq "D"} {
    set setup [find_timing_paths -path_delay max -to $pin -group_path_count 1]
    if {![llength $setup] || [get_property $setup slack] < 3 * $count * $step + $aim} {
      incr refused
      continue
    }
  }
  dict set needs $name $count
}
utl::info FLW 970 [format "hold eco: %d inputs under %.1f ps, %d left for their setup, hold WNS %.1f ps" \
  [dict size $needs] $margin $refused [worst_slack -min]]

# ECO ROUND
# Only the new and resized cells may move: the legalizer moved neighbours up to
# 60 um in the packed north band on run 028, which left slew and clock slew
# misses behind. Every net whose pins changed is routed again. A slew and
# capacitance repair here buffered 3,750 nets for long wires and slew margins
# on run 037, and the router then left shorts, so the round has none; the
# slew misses after routing are reported below.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental
set inserted 0
dict for {name count} $needs {
  set pin [get_pins $name]
  set iterm [$block findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(HOLD_ECO_BUFFER) -load_pins $pin \
      -location $location -buffer_name hold_eco -net_name hold_eco
    incr inserted
  }
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master status
    if {[[$inst getMaster] getName] eq $master} {
      if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
      continue
    }
  }
  lappend changed $inst
}
detailed_placement -max_displacement {40 10}
dict for {name entry} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $entry 1] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# FAR BUFFERS
# Where the rows are full, the legalizer puts a hold buffer wherever a site is
# free: on run 039 it moved 299 of them over 12 rows, one by 425 um, and setup
# fell to -812 ps. A buffer that stands further than HOLD_ECO_REACH from the
# pin it serves is taken out again, and its loads go back to its input net.
set reach [expr {$::env(HOLD_ECO_REACH) * $units}]
set removed 0
set changed_names [lmap inst $changed { $inst getName }]
set again 1
while {$again} {
  set again 0
  foreach name $changed_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match hold_eco* $name]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set box [$inst getBBox]
    set far 0
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      lassign [$load getAvgXY] found x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > $reach} { set far 1 }
    }
    if {!$far} continue
    foreach load [$output getITerms] {
      if {[$load getInst] eq $inst} continue
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set again 1
  }
}
set changed {}
foreach name $changed_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend changed $inst
  }
}
utl::info FLW 977 [format "eco: %d hold buffers further than %.1f um from their pins taken out" \
  $removed $::env(HOLD_ECO_REACH)]

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The edited nets are routed again whatever the overflow left by the first
# global route, which the detailed router has already resolved.
global_route -end_incremental -allow_congestion
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_hold_eco.rpt -verbose 0

# SHORTS
# Every call of the router works the knots at the slices' north pins again,
# and on run 039 the call above left a short there, which stops extraction.
# The nets of a short lose their wires and are routed again, three times at
# most.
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

set drc_report $::env(REPORTS_DIR)/5_route_drc_hold_eco.rpt
for {set try 1} {$try <= 3} {incr try} {
  set shorted [shorted_nets $drc_report]
  if {![llength $shorted]} break
  utl::info FLW 975 "eco: short on [join $shorted {, }]; routing them again ($try)"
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
  utl::error FLW 976 "eco: shorts left on [join [shorted_nets $drc_report] {, }]"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_hold.spef
utl::info FLW 972 [format "after the hold eco: hold WNS %.1f ps, setup WNS %.1f ps" [worst_slack -min] [worst_slack -max]]

# ROUTED REPAIR
# Setup, hold, slew and capacitance on extracted wires, with the changed nets
# routed again; the layout tool's include names the script.
if {$::env(ROUTED_REPAIR_TCL) eq ""} {
  utl::error FLW 973 "ROUTED_REPAIR_TCL is not set"
}
source $::env(ROUTED_REPAIR_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_hold.spef
utl::info FLW 971 [format "eco: %d hold buffers inserted on %d inputs and %d kept, %d nets routed again; after the routed repair, hold WNS %.1f ps, setup WNS %.1f ps" \
  $inserted [dict size $needs] [llength $changed] [llength $touched] [worst_slack -min] [worst_slack -max]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/5_route_hold_eco.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_route_eco_electrical.rpt
