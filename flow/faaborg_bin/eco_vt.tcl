# THRESHOLD SWAP ECO
# Every LVT or RVT cell on a path with less than ECO_SETUP_MARGIN of setup
# slack takes its SLVT twin. The three flavours share their pins and differ only
# in the implant layer, so the routed wires stand. A swapped cell on a path that
# then has less than ECO_HOLD_MARGIN of hold slack returns to its flavour.
# Last, cells on paths that miss hold take their RVT twin where setup allows.

# The final report sets the propagated clocks only after this hook.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco.spef
read_spef $::env(RESULTS_DIR)/6_eco.spef

set ::eco_block [ord::get_db_block]
set ::eco_db [ord::get_db]
set margin $::env(ECO_SETUP_MARGIN)

proc eco_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $cells]
}

utl::info FLW 960 [format "eco: before, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# SLEW
# Synthesis leaves cells of the weakest sizes, and where their wires went round
# the packed setup column they drove pins at up to 784 ps (run 037). An xp33
# or xp67 cell that drives a pin over its slew limit takes the largest size of
# the same flavour whose footprint is the same and whose pins cover its own,
# so the routed wires stand. Other drivers are only reported.
proc eco_pins_cover {weak strong} {
  foreach mterm [$weak getMTerms] {
    set other [$strong findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set inside 0
        foreach opin [$other getMPins] {
          foreach obox [$opin getGeometry] {
            if {[$obox getTechLayer] ne [$box getTechLayer]} continue
            if {[$obox xMin] <= [$box xMin] && [$obox yMin] <= [$box yMin] &&
                [$obox xMax] >= [$box xMax] && [$obox yMax] >= [$box yMax]} {
              set inside 1
            }
          }
        }
        if {!$inside} { return 0 }
      }
    }
  }
  return 1
}

proc eco_stronger {master} {
  set name [$master getName]
  if {![regexp {^(.*)xp(33|67)(_ASAP7_75t_(R|L|SL))$} $name -> stem size flavour]} { return "" }
  set sizes [expr {$size eq "33" ? {x1 xp67} : {x1}}]
  foreach next $sizes {
    set strong [$::eco_db findMaster $stem$next$flavour]
    if {$strong eq "NULL" || [$strong getWidth] != [$master getWidth]} continue
    if {[eco_pins_cover $master $strong]} { return $strong }
  }
  return ""
}

report_check_types -max_slew -violators > $::env(REPORTS_DIR)/eco_slew_before.rpt
set slew_report [open $::env(REPORTS_DIR)/eco_slew_before.rpt]
set slew_pins {}
foreach line [split [read $slew_report] \n] {
  if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slew_pins $name
  }
}
close $slew_report
set slew_pins [lsort -unique $slew_pins]
set strengthened [dict create]
set left {}
foreach name $slew_pins {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set driver [expr {[llength $pin] ? [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] : {}}]
  set inst [expr {[llength $driver] == 1 ? [$::eco_block findInst [get_full_name [get_cells -of_objects $driver]]] : "NULL"}]
  if {$inst eq "NULL"} {
    lappend left $name
    continue
  }
  if {[dict exists $strengthened [$inst getName]]} continue
  set strong [eco_stronger [$inst getMaster]]
  if {$strong eq ""} {
    lappend left $name
    continue
  }
  dict set strengthened [$inst getName] [[$inst getMaster] getName]
  $inst swapMaster $strong
}
utl::info FLW 965 [format "eco: %d pins over their slew limit, %d drivers a size up; left: %s" \
  [llength $slew_pins] [dict size $strengthened] $left]

# SETUP
set swapped [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set count 0
  foreach path $paths {
    foreach name [eco_path_cells $path] {
      if {[dict exists $swapped $name]} continue
      if {[string match "clkbuf*" $name] || [string match "*u_icg*" $name]} continue
      set inst [$::eco_block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} twin]} continue
      set twin [$::eco_db findMaster $twin]
      if {$twin eq "NULL"} continue
      dict set swapped $name [$master getName]
      $inst swapMaster $twin
      incr count
    }
  }
  utl::info FLW 961 [format "eco: round %d, %d paths under %.1f ps, %d cells to SLVT, setup WNS %.1f ps" \
    $round [llength $paths] $margin $count [worst_slack -max]]
  if {$count == 0} break
}

# HOLD
# A swapped cell on a path under ECO_HOLD_MARGIN of hold returns to its flavour,
# unless that takes the design's setup WNS, or the setup slack of a path
# through the cell, under zero and lower than before. On run 048 the restores
# took setup from +1.6 to -6.8 ps on the beat chain: the restored cells were
# loads of its nets, not cells of it. A hold path left so is mended by the hold
# steps below.
proc eco_setup_through {name} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [find_timing_paths -path_delay max -through $pins -group_path_count 1]
  if {$path eq ""} { return 1e9 }
  return [get_property [lindex $path 0] slack]
}

proc eco_setup_lost {before after} {
  expr {$after < 0 && $after < $before - 0.05}
}

set restored 0
set kept 0
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)]
foreach path $paths {
  foreach name [eco_path_cells $path] {
    if {![dict exists $swapped $name]} continue
    set inst [$::eco_block findInst $name]
    set fast [$inst getMaster]
    set before [eco_setup_through $name]
    set wns_before [worst_slack -max]
    $inst swapMaster [$::eco_db findMaster [dict get $swapped $name]]
    set after [eco_setup_through $name]
    if {[eco_setup_lost $before $after] || [eco_setup_lost $wns_before [worst_slack -max]]} {
      $inst swapMaster $fast
      incr kept
      continue
    }
    dict unset swapped $name
    incr restored
  }
}
utl::info FLW 962 [format "eco: %d cells to SLVT, %d restored for hold, %d kept for setup; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [dict size $swapped] $restored $kept [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# HOLD MISSES
# Cells on a path under ECO_HOLD_MARGIN of hold, mostly scan shift paths
# between neighbouring flops, take the RVT twin. A cell whose swap leaves a
# setup path under 10 ps goes back.
set setup_floor 10.0
set slowed [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN)]
  set count 0
  foreach path $paths {
    foreach name [eco_path_cells $path] {
      if {[dict exists $slowed $name] || [dict exists $swapped $name]} continue
      if {[string match "clkbuf*" $name] || [string match "*u_icg*" $name]} continue
      set inst [$::eco_block findInst $name]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {![regsub {_ASAP7_75t_(SL|L)$} [$master getName] {_ASAP7_75t_R} twin]} continue
      set twin [$::eco_db findMaster $twin]
      if {$twin eq "NULL"} continue
      dict set slowed $name [$master getName]
      $inst swapMaster $twin
      incr count
    }
  }
  set back 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $setup_floor] {
    foreach name [eco_path_cells $path] {
      if {![dict exists $slowed $name] || [dict get $slowed $name] eq ""} continue
      [$::eco_block findInst $name] swapMaster [$::eco_db findMaster [dict get $slowed $name]]
      dict set slowed $name ""
      incr back
    }
  }
  utl::info FLW 963 [format "eco: hold round %d, %d paths under %.1f ps, %d cells to RVT, %d back for setup, hold WNS %.1f ps" \
    $round [llength $paths] $::env(ECO_HOLD_MARGIN) $count $back [worst_slack -min]]
  if {$count == 0} break
}
dict for {name master} $slowed {
  if {$master eq ""} { dict unset slowed $name }
}
utl::info FLW 964 [format "eco: %d cells to RVT; setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [dict size $slowed] [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

set report [open $::env(REPORTS_DIR)/eco_vt.txt w]
dict for {name master} $swapped {
  puts $report "$name $master SLVT"
}
dict for {name master} $slowed {
  puts $report "$name $master RVT"
}
close $report
