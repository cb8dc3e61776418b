lassign $argv limit top macros
set netlists [lrange $argv 3 end]
set failures 0

proc verdict {ok item detail} {
  global failures
  puts [format "%s  %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} { incr failures }
}

# COUNTS BY MODULE
set keywords {module input output inout wire assign endmodule reg supply0 supply1}
set counts [dict create]
foreach netlist $netlists {
  if {![file exists $netlist]} {
    puts "VT SHARE FAIL: no netlist $netlist"
    exit 1
  }
  set file [open $netlist]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
      dict set counts $module [dict create L 0 R 0 SL 0]
      continue
    }
    if {$module eq "" || ![regexp {^\s*([A-Za-z_]\w*)\s+(\S+)\s*\(} $line -> type name]} continue
    if {$type in $keywords} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $type -> flavour]} {
      dict set counts $module $flavour [expr {[dict get $counts $module $flavour] + 1}]
    } else {
      dict set counts $module "inst $type" [expr {[dict exists $counts $module "inst $type"] ? [dict get $counts $module "inst $type"] + 1 : 1}]
    }
  }
  close $file
}
if {![dict exists $counts $top]} {
  puts "VT SHARE FAIL: no module $top in [lindex $netlists 0]"
  exit 1
}

# FLATTENING
proc flat {module} {
  global counts macros
  set total [dict create L 0 R 0 SL 0]
  dict for {key value} [dict get $counts $module] {
    if {$key in {L R SL}} {
      dict incr total $key $value
      continue
    }
    set type [lindex $key 1]
    if {[dict exists $counts $type]} {
      dict for {flavour count} [flat $type] { dict incr total $flavour [expr {$count * $value}] }
    } elseif {$type ni $macros} {
      error "cell $type in $module is neither a standard cell, a macro nor a module of the netlists"
    }
  }
  return $total
}

proc share {tally} {
  set cells [expr {[dict get $tally L] + [dict get $tally R] + [dict get $tally SL]}]
  list $cells [expr {$cells ? 100.0 * [dict get $tally SL] / $cells : 0.0}] \
    [expr {$cells ? 100.0 * [dict get $tally L] / $cells : 0.0}] \
    [expr {$cells ? 100.0 * [dict get $tally R] / $cells : 0.0}]
}

if {[catch {flat $top} flattened]} {
  puts "VT SHARE FAIL: $flattened"
  exit 1
}
foreach module [dict keys $counts] {
  set own [dict filter [dict get $counts $module] key L R SL]
  lassign [share $own] cells slvt lvt rvt
  verdict [expr {$cells > 0 && $slvt <= $limit}] $module \
    [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, limit %.0f%% SLVT" $cells $slvt $lvt $rvt $limit]
}
if {[dict size $counts] > 1} {
  lassign [share $flattened] cells slvt lvt rvt
  verdict [expr {$cells > 0 && $slvt <= $limit}] "$top flat" \
    [format "%d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%, limit %.0f%% SLVT" $cells $slvt $lvt $rvt $limit]
}
puts [expr {$failures ? "VT SHARE FAIL: $failures failed" : "VT SHARE PASS"}]
exit [expr {$failures ? 1 : 0}]
