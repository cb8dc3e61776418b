set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc placed_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

set slices {}
foreach inst [$block getInsts] {
  if {[string match u_slice_* [$inst getName]]} { lappend slices $inst }
}

# The repairs that follow size every cell for area and take out buffers they
# did not place, so the buffers below and their nets are kept from them. The
# setup repair also moves kept buffers toward ports (on run 066 every buffer
# beside a slice pin went to x = 27 um), so they are fixed once legalized.
set ::kept_buffers {}
proc keep_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  lappend ::kept_buffers $buffer
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
  foreach iterm [$buffer getITerms] {
    set kept [$iterm getNet]
    if {$kept ne "NULL" && [$kept getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$kept getName]]]
    }
  }
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
    }
  }
  return $pins
}

# LIST MASK NETS
# Each lw_mask output of a slice drives 32 write-mask pins that stand within
# 3 um of each other on the west edge of one list macro. The slew repair
# chains buffers along that column, and setup repair made the chains longer
# (2 to 17 deep on runs 061 and 064, and 16 deep at -22 ps at SS on run 064),
# so each net is given one strong buffer beside the pins.
set mask_nets 0
set mask_removed 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![string match lw_mask* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set buffers {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || ![placed_buffer $load_inst]} continue
        lappend buffers [$load_inst getName]
        foreach out [$load_inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
    # remove_buffers with no names strips every buffer of the design
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
      incr mask_removed [llength $buffers]
    }

    set net [$iterm getNet]
    set x 0
    set y 0
    set count 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found px py
      incr x $px
      incr y $py
      incr count
    }
    set location [list [expr {double($x) / $count / $units - 2.0}] [expr {double($y) / $count / $units}]]
    set first [lindex [load_pins $net] 0]
    insert_buffer -buffer_cell $::env(LIST_MASK_BUFFER) -load_pins [load_pins $net] -location $location \
      -buffer_name list_mask -net_name list_mask
    keep_buffer [sta::sta_to_db_net [get_nets -of_objects $first]]
    incr mask_nets
  }
}
utl::info FLW 940 [format "placed: %d list mask nets with one buffer each, %d chained buffers taken out" \
  $mask_nets $mask_removed]

# WEAK SLICE OUTPUTS
# A few slice outputs leave the slice through a weak cell (flush_done reads
# 193 ps at the slice's own 23 fF), so each fF outside adds about 13 ps, and
# the repairs here buffer such a net only at its far end. On run 064 a 42 um
# wire from slice 6's flush_done reached 326 ps at SS against 320. A net that
# a slice pin drives over SLICE_OUTPUT_SLEW gets a buffer beside that pin.
estimate_parasitics -placement
set weak 0
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(SLICE_OUTPUT_SLEW)} continue
    lassign [$iterm getAvgXY] found px py
    set first [lindex [load_pins [$iterm getNet]] 0]
    insert_buffer -buffer_cell $::env(SLICE_OUTPUT_BUFFER) -load_pins [load_pins [$iterm getNet]] \
      -location [list [expr {double($px) / $units}] [expr {double($py) / $units}]] \
      -buffer_name slice_output -net_name slice_output
    keep_buffer [sta::sta_to_db_net [get_nets -of_objects $first]]
    utl::info FLW 941 [format "placed: %s drives %.1f ps, buffered beside the pin" [$iterm getName] $slew]
    incr weak
  }
}
detailed_placement
foreach buffer $::kept_buffers {
  $buffer setPlacementStatus FIRM
}

# SETUP REPAIR
# The placed top is judged on repaired paths. The tree step repairs again, with
# propagated clocks and the port budgets that follow them.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
