set reports $::env(REPORTS)
set corner $::env(CORNER)
file mkdir $reports
set failures 0

proc verdict {ok item detail} {
  global failures summary
  set line [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  puts $line
  puts $summary $line
  if {!$ok} { incr failures }
}

source [file join [file dirname [info script]] load_flat.tcl]
if {![llength $instances]} { set instances [list ""] }
set summary [open $reports/summary_$corner.txt w]
puts $summary "corner $corner, [llength [$block getInsts]] cells, blocks: [join $instances { }]"

# STEP LOOP
# Each instance's loop runs from its walker's value and row registers back to them.
set loop_min $::env(STEP_LOOP_MIN_SLACK)
close [open $reports/step_loop_$corner.rpt w]
foreach instance $instances {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set cells [get_cells [lmap pattern $::env(STEP_LOOP) { string cat $prefix $pattern }]]
  set name [expr {$instance eq "" ? $::env(TOP) : $instance}]
  if {![llength $cells]} {
    verdict 0 "step_loop $name" "no registers match $::env(STEP_LOOP)"
    continue
  }
  if {$corner eq "slow"} {
    set paths [find_timing_paths -path_delay max -from $cells -to $cells]
  } else {
    set paths [find_timing_paths -path_delay min -from $cells -to $cells]
  }
  if {![llength $paths]} {
    verdict 0 "step_loop $name" "no timed path among [llength $cells] registers"
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  verdict [expr {$slack >= $loop_min}] "step_loop $name" \
    [format "%s slack %.1f ps over %d registers, %s to %s" $check $slack [llength $cells] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  report_checks -path_delay $delay -from $cells -to $cells -format full_clock_expanded -digits 1 >> $reports/step_loop_$corner.rpt
}

# WHOLE DESIGN
if {$corner eq "slow"} {
  set worst [worst_slack -max]
  verdict [expr {$worst >= 0}] setup [format "worst %.1f ps, total %.1f ps" $worst [total_negative_slack -max]]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/setup_$corner.rpt
} else {
  set worst [worst_slack -min]
  verdict [expr {$worst >= 0}] hold [format "worst %.1f ps, total %.1f ps" $worst [total_negative_slack -min]]
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $reports/hold_$corner.rpt
}

# CLOCK ARRIVALS
# Arrivals are read at every register clock pin and every macro clock pin,
# grouped by clock and by the part of the design the pin sits in.
set clock_pins [all_registers -clock_pins]
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
    foreach pin [get_pins -quiet "[$inst getName]/*"] {
      if {[get_property $pin is_register_clock]} { lappend clock_pins $pin }
    }
  }
}
set groups [dict create]
foreach pin $clock_pins {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} continue
  set name [get_full_name $pin]
  set head [lindex [split $name /] 0]
  set part [expr {[string match $::env(BLOCKS) $head] && [llength [split $name /]] > 2 ? $head : "own"}]
  set kind [expr {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]] ? "macros" : "registers"}]
  dict lappend groups "[get_name [lindex $clocks 0]] $part $kind" [list $early $late]
}
set unclocked [lmap instance $instances {
  expr {$instance eq "" || [llength [dict keys $groups "* $instance registers"]] ? [continue] : $instance}
}]
if {[llength $unclocked]} {
  verdict 0 clock_arrivals "no register of [join $unclocked {, }] has a clock arrival"
}
if {![dict size $groups]} {
  verdict 0 clock_arrivals "no clock pin has an arrival"
} else {
  set file [open $reports/clock_arrivals_$corner.rpt w]
  puts $file [format "%-10s %-12s %-10s %6s %9s %9s %9s %9s" clock part kind pins earliest mean_late latest spread]
  set spans [dict create]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key clock part kind
    set values [dict get $groups $key]
    set earlies [lmap value $values { lindex $value 0 }]
    set lates [lmap value $values { lindex $value 1 }]
    set earliest [tcl::mathfunc::min {*}$earlies]
    set latest [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / double([llength $lates])}]
    set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
    puts $file [format "%-10s %-12s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $part $kind [llength $values] $earliest $mean $latest $spread]
    if {$kind eq "registers"} {
      dict lappend spans $clock [tcl::mathfunc::min {*}$lates] $latest
    }
  }
  close $file
  puts [exec cat $reports/clock_arrivals_$corner.rpt]
  dict for {clock span} $spans {
    set low [tcl::mathfunc::min {*}$span]
    set high [tcl::mathfunc::max {*}$span]
    verdict 1 "clock $clock" [format "registers from %.1f to %.1f ps late arrival, flat skew %.1f ps" $low $high [expr {$high - $low}]]
  }
}

report_clock_skew -digits 1 > $reports/skew_$corner.rpt
report_clock_latency -digits 1 >> $reports/skew_$corner.rpt

puts $summary [expr {$failures ? "FLAT TIMING FAIL: $failures failed" : "FLAT TIMING PASS"}]
close $summary
puts [expr {$failures ? "FLAT TIMING FAIL ($corner): $failures failed" : "FLAT TIMING PASS ($corner)"}]
exit [expr {$failures ? 1 : 0}]
