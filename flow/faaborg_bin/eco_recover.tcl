# THRESHOLD AND DRIVE RECOVERY
# SLVT cells return to LVT, and cells take a smaller drive of the same flavour,
# where the slack through them allows. Only masters of the same footprint whose
# pins cover the old ones are taken, so no wire moves and the extraction that
# the ECOs before this one read back stays valid.

foreach name {RECOVER_SETUP_MARGIN RECOVER_HOLD_MARGIN SLEW_MARGIN} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    utl::error FLW 969 "recover: $name is not set to a number"
  }
}
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin $::env(RECOVER_HOLD_MARGIN)

set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# A corner that the extraction did not reach times every swap as nearly free,
# so each routed net must carry wire capacitance at both of the flow's corners.
foreach corner {slow fast} {
  if {[sta::find_corner $corner] eq "NULL"} {
    utl::error FLW 994 "recover: the design has no $corner corner"
  }
}
set routed 0
set bare [dict create slow 0 fast 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  incr routed
  set timed [sta::db_net_to_sta $net]
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[$timed wire_capacitance [sta::find_corner $corner] $side] == 0} {
        dict incr bare $corner
        break
      }
    }
  }
}
if {!$routed} {
  utl::error FLW 974 "recover: [$block getName] has no routed net"
}
dict for {corner count} $bare {
  if {$count} {
    utl::error FLW 995 "recover: $count of $routed routed nets have no parasitics at the $corner corner"
  }
}

# CELLS LEFT ALONE
# Fill, taps and ties, the clock tree (every cell that drives a clock net),
# hold buffers, the registers that the flow fixed beside their pins or in
# their areas, and dont_touch cells.
proc recover_free {inst} {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    return 0
  }
  if {[string match hold* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The pins whose slack a swap can move: the cell's own, the drivers of its
# input nets, whose load it changes, and for a register the data pins of every
# register on its clock net, since its clock pin load moves that leaf's
# arrival. Clock pins themselves are left out, because the slack that the timer
# gives there is not that of a data path.
proc recover_pins {inst} {
  set cell [sta::db_inst_to_sta $inst]
  set pins [get_pins -of_objects $cell -filter "is_clock == 0"]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[get_property $pin is_clock]} {
      foreach sink [get_pins -of_objects $net -filter "direction == input"] {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects $sink] -filter "is_clock == 0"]
      }
    } else {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return [lsort -unique $pins]
}

proc recover_own_setup {inst} {
  set least 1e9
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock == 0"] {
    set least [expr {min($least, [get_property $pin slack_max])}]
  }
  return $least
}

proc recover_slacks {pins} {
  lmap pin $pins { list [get_property $pin slack_max] [get_property $pin slack_min] }
}

# A swap stays if no pin that it touches falls under the margins at either
# corner, and none that was under them already loses anything. Slew and
# capacitance may not come nearer their limits than the design's worst pin was
# before the stage, or than the flow's slew margin where it was further off.
set ::recover_slew_floor [expr {min([sta::max_slew_check_slack_limit], $::env(SLEW_MARGIN) / 100.0)}]
set ::recover_capacitance_floor [expr {min([sta::max_capacitance_check_slack_limit], $::env(SLEW_MARGIN) / 100.0)}]

proc recover_try {inst master} {
  set old [$inst getMaster]
  set pins [recover_pins $inst]
  set before [recover_slacks $pins]
  if {![$inst swapMaster $master]} {
    return 0
  }
  foreach pair $before now [recover_slacks $pins] {
    lassign $pair setup hold
    lassign $now setup_now hold_now
    if {$setup_now < min($::env(RECOVER_SETUP_MARGIN), $setup) ||
        $hold_now < min($::env(RECOVER_HOLD_MARGIN), $hold)} {
      $inst swapMaster $old
      return 0
    }
  }
  if {[sta::max_slew_check_slack_limit] < $::recover_slew_floor ||
      [sta::max_capacitance_check_slack_limit] < $::recover_capacitance_floor} {
    $inst swapMaster $old
    return 0
  }
  return 1
}

# Most setup slack first, then by name, so that the result does not depend on
# the database's order.
proc recover_order {candidates} {
  lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $candidates]
}

proc recover_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} { incr slvt }
  }
  list $slvt $cells
}

lassign [recover_share] slvt_before cells
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
set hold_any_before [worst_slack -min]
utl::info FLW 996 [format "recover: before, %d of %d cells SLVT (%.1f%%), setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $slvt_before $cells [expr {100.0 * $slvt_before / $cells}] $setup_before $hold_before]

set report [open $::env(REPORTS_DIR)/eco_recover.txt w]
set ::recover_swaps [dict create]

# THRESHOLD
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_SL$} [$master getName] {_ASAP7_75t_L} name]} continue
  set twin [$db findMaster $name]
  if {$twin eq "NULL" || ![recover_free $inst]} continue
  set slack [recover_own_setup $inst]
  if {$slack >= $setup_margin} {
    lappend candidates [list [$inst getName] $slack $twin]
  }
}
set kept 0
foreach entry [recover_order $candidates] {
  lassign $entry name slack twin
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[recover_try $inst $twin]} {
    puts $report "$name $master [$twin getName]"
    dict set ::recover_swaps $name $master
    incr kept
  }
}
utl::info FLW 997 [format "recover: threshold, %d SLVT cells with at least %.1f ps of setup slack tried, %d to LVT" \
  [llength $candidates] $setup_margin $kept]

# DRIVE
# A smaller size of the same function and flavour is taken only where it is as
# wide as the cell and its pins cover the cell's, so that the routed wires
# still land on them. A narrower cell moves its pins and would need the router
# on the filled layout. Masters that the layout may not use are skipped, which
# on ASAP7 leaves only clock inverters.
proc recover_size {text} {
  regexp {^(p?)(\d+)(?:p(\d+))?$} $text -> point whole fraction
  if {$point eq "p"} {
    return "0.$whole"
  }
  return [expr {$fraction eq "" ? $whole : "$whole.$fraction"}]
}

proc recover_pins_cover {wide narrow} {
  if {[llength [$wide getMTerms]] != [llength [$narrow getMTerms]]} {
    return 0
  }
  foreach mterm [$wide getMTerms] {
    set other [$narrow findMTerm [$mterm getName]]
    if {$other eq "NULL"} { return 0 }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set inside 0
        foreach opin [$other getMPins] {
          foreach obox [$opin getGeometry] {
            if {[$obox getTechLayer] eq [$box getTechLayer] &&
                [$obox xMin] <= [$box xMin] && [$obox yMin] <= [$box yMin] &&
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

set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x(p?\d+(?:p\d+)?)(f?)(_ASAP7_75t_(?:R|L|SL))$} $name -> stem size fast flavour]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {!$barred} {
      dict lappend families $stem$fast$flavour [list [recover_size $size] $master]
    }
  }
}
set smaller [dict create]
set pairs 0
dict for {family members} $families {
  foreach cell $members {
    lassign $cell size master
    set choices {}
    foreach other [lsort -real -index 0 $members] {
      lassign $other other_size other_master
      if {$other_size < $size && [$other_master getWidth] == [$master getWidth] &&
          [recover_pins_cover $master $other_master]} {
        lappend choices $other_master
        incr pairs
      }
    }
    if {[llength $choices]} {
      dict set smaller [$master getName] $choices
    }
  }
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $smaller [$master getName]] || ![recover_free $inst]} continue
  set slack [recover_own_setup $inst]
  if {$slack >= $setup_margin} {
    lappend candidates [list [$inst getName] $slack [dict get $smaller [$master getName]]]
  }
}
set resized 0
foreach entry [recover_order $candidates] {
  lassign $entry name slack choices
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  foreach choice $choices {
    if {[recover_try $inst $choice]} {
      puts $report "$name $master [$choice getName]"
      dict set ::recover_swaps $name $master
      incr resized
      break
    }
  }
}
close $report
utl::info FLW 998 [format "recover: drive, %d smaller masters of the same width and pins, %d cells tried, %d a size down" \
  $pairs [llength $candidates] $resized]

# RESTORE
# Each swap kept every pin it touches at or above the lesser of its margin and
# its slack before, but the timer's incremental update can leave the worst
# path a few hundredths of a picosecond short of that once timing is updated
# in full (0.06 ps on one run). Swapped cells on the worst path, or on the
# nets along it, go back until the worst slacks are at their floors again.
proc recover_short {setup_floor hold_floor} {
  expr {[worst_slack -max -corner slow] < $setup_floor || [worst_slack -min] < $hold_floor}
}

set setup_floor [expr {min($setup_margin, $setup_before)}]
set hold_floor [expr {min($hold_margin, $hold_any_before)}]
set restored 0
for {set round 0} {$round < 20 && [recover_short $setup_floor $hold_floor]} {incr round} {
  set paths {}
  if {[worst_slack -max -corner slow] < $setup_floor} {
    lappend paths {*}[find_timing_paths -path_delay max -corner slow -slack_max $setup_floor -group_path_count 20]
  }
  if {[worst_slack -min] < $hold_floor} {
    lappend paths {*}[find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 20]
  }
  set back {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      set cells [get_cells -of_objects $pin]
      if {[llength $net]} {
        lappend cells {*}[get_cells -of_objects [get_pins -of_objects $net]]
      }
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::recover_swaps $name]} { lappend back $name }
      }
    }
    # The timer carries the worst slew over all of a pin's inputs, so a swap
    # that slows a side input of a cell on the path slows the path too (0.42
    # ps on run 065, through an XNOR's other input). The drivers of the side
    # inputs, and theirs, go back as well.
    set side {}
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell]} { lappend side [get_full_name $cell] }
    }
    set side [lsort -unique $side]
    for {set level 0} {$level < 2} {incr level} {
      set drivers {}
      foreach name $side {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { lappend drivers [[$other getInst] getName] }
          }
        }
      }
      set side [lsort -unique $drivers]
      foreach name $side {
        if {[dict exists $::recover_swaps $name]} { lappend back $name }
      }
    }
  }
  set back [lsort -unique $back]
  if {![llength $back]} {
    foreach path [lrange $paths 0 2] {
      utl::info FLW 957 [format "recover: nothing left to restore on %s to %s (%.2f ps)" \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
    break
  }
  foreach name $back {
    [$block findInst $name] swapMaster [$db findMaster [dict get $::recover_swaps $name]]
    dict unset ::recover_swaps $name
    incr restored
  }
}
if {$restored} {
  set report [open $::env(REPORTS_DIR)/eco_recover.txt w]
  dict for {name master} $::recover_swaps {
    puts $report "$name $master [[[$block findInst $name] getMaster] getName]"
  }
  close $report
}
utl::info FLW 958 "recover: $restored swapped cells on the worst paths restored"

# RESULT
lassign [recover_share] slvt_after cells
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
utl::info FLW 999 [format "recover: after, %d of %d cells SLVT (%.1f%% from %.1f%%), %d cells changed; setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  $slvt_after $cells [expr {100.0 * $slvt_after / $cells}] [expr {100.0 * $slvt_before / $cells}] \
  [dict size $::recover_swaps] $setup_after $hold_after]
if {$setup_after < min($setup_margin, $setup_before) - 0.01 ||
    [worst_slack -min] < min($hold_margin, $hold_any_before) - 0.01} {
  utl::error FLW 968 [format "recover: worst slack fell from %.2f to %.2f ps (setup) or %.2f to %.2f ps (hold)" \
    $setup_before $setup_after $hold_any_before [worst_slack -min]]
}
