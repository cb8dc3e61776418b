set start [clock milliseconds]

proc finish {reason} {
  if {$reason eq ""} {
    puts "TRIAL ROUTE PASS"
    exit 0
  }
  puts "TRIAL ROUTE FAIL: $reason"
  exit 1
}

# INPUTS
foreach name {TECH_LEF MACRO_LEF M6_RESERVE_AREA TRIAL_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    finish "$name is not set"
  }
}
foreach path [list $::env(TECH_LEF) $::env(MACRO_LEF)] {
  if {![file readable $path]} {
    finish "missing input $path"
  }
}
set area [string trim $::env(M6_RESERVE_AREA)]
if {[llength $area] != 4 || [lsearch -not [lmap value $area { string is double -strict $value }] 1] >= 0} {
  finish "M6_RESERVE_AREA is not four numbers: $area"
}
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

read_lef $::env(TECH_LEF)
read_lef $::env(MACRO_LEF)
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
if {$m6 eq "NULL"} {
  finish "no M6 in $::env(TECH_LEF)"
}
set half [expr {[$m6 getWidth] / 2}]

set macros {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} { lappend macros $master }
  }
}
if {[llength $macros] != 1} {
  finish "[llength $macros] block macros in $::env(MACRO_LEF), expected one"
}
set master [lindex $macros 0]
set macro_width [$master getWidth]
set macro_height [$master getHeight]

# RESERVED TRACKS
# Counted on the platform's M6 grid from the macro origin and bounded by the
# reserved area alone, so that a track the LEF leaves closed still gets a net.
set grid_offset 0.016
set grid_pitch 0.064
set m6_offset [expr {round($grid_offset * $units)}]
set m6_pitch [expr {round($grid_pitch * $units)}]
lassign [lmap value $area { expr {round($value * $units)} }] area_x1 area_y1 area_x2 area_y2
if {$area_x1 != 0 || $area_x2 != $macro_width || $area_y1 < 0 || $area_y2 > $macro_height || $area_y1 >= $area_y2} {
  finish "M6_RESERVE_AREA $area does not span the width of [$master getName] ([expr {double($macro_width) / $units}] x [expr {double($macro_height) / $units}] um)"
}
set reserved {}
for {set index 0} {$m6_offset + $index * $m6_pitch + $half <= $area_y2} {incr index 3} {
  set y [expr {$m6_offset + $index * $m6_pitch}]
  if {$y - $half >= $area_y1} { lappend reserved $y }
}
if {![llength $reserved]} {
  finish "no reserved track in $area"
}
puts [format "reserved tracks: %d, y %.3f to %.3f um in [$master getName]" [llength $reserved] \
  [expr {double([lindex $reserved 0]) / $units}] [expr {double([lindex $reserved end]) / $units}]]

# TEST DIE
# The margin is a whole number of M6 pitches, so the die's M6 grid is the
# macro's. In x it only needs the manufacturing grid.
set margin [expr {80 * $m6_pitch}]
set die_width [expr {$macro_width + 2 * $margin}]
set die_height [expr {$macro_height + 2 * $margin}]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip trial_route]
$block setDieArea [odb::new_Rect 0 0 $die_width $die_height]
set macro [odb::dbInst_create $block $master u_macro]
$macro setOrigin $margin $margin
$macro setPlacementStatus FIRM
puts [format "die %.3f x %.3f um, macro at (%.3f, %.3f) um" [expr {double($die_width) / $units}] \
  [expr {double($die_height) / $units}] [expr {double($margin) / $units}] [expr {double($margin) / $units}]]

# TRACKS
# M6 takes the platform's grid. The global router wants tracks on every
# routing layer. Nothing is routed on the others, so they take their LEF
# pitch from half a pitch.
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $grid_offset -y_pitch $grid_pitch
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || $layer eq $m6} continue
  set pitch_x [expr {double([$layer getPitchX]) / $units}]
  set pitch_y [expr {double([$layer getPitchY]) / $units}]
  make_tracks [$layer getName] -x_pitch $pitch_x -y_pitch $pitch_y \
    -x_offset [expr {$pitch_x / 2}] -y_offset [expr {$pitch_y / 2}]
}

# NETS AND PINS
# One net a track, from a pin on the west edge to one on the east edge.
set pin_length [expr {4 * $m6_pitch}]
set nets {}
set number 0
foreach track $reserved {
  set y [expr {$margin + $track}]
  set net [odb::dbNet_create $block return_$number]
  $net setSigType SIGNAL
  foreach {side direction x1 x2} [list west INPUT 0 $pin_length east OUTPUT [expr {$die_width - $pin_length}] $die_width] {
    set term [odb::dbBTerm_create $net return_${number}_$side]
    $term setIoType $direction
    $term setSigType SIGNAL
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $m6 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]
    $pin setPlacementStatus FIRM
  }
  lappend nets [list $net $track]
  incr number
}
puts "nets: [llength $nets]"

# ROUTING
# The global router wants a layer in each direction, so M5 is in its range.
# Without a capacity limit it has no cause to leave M6, and every guide must lie
# there. The detailed router has M6 alone. A sound abstract routes clean in the
# first pass, and four passes keep a failing run short.
set_routing_layers -signal M5-M6
if {[catch {global_route -infinite_cap -guide_file $trial_dir/route.guide} message]} {
  finish "global route: $message"
}
if {[catch {detailed_route -bottom_routing_layer M6 -top_routing_layer M6 -droute_end_iter 4 \
    -output_drc $trial_dir/route_drc.rpt} message]} {
  finish "detailed route: $message"
}
if {[catch {drt::check_drc -output_file $trial_dir/check_drc.rpt} message]} {
  finish "DRC check: $message"
}

# GUIDES
set guides 0
set guides_off_m6 0
set file [open $trial_dir/route.guide]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5} {
    incr guides
    if {[lindex $line 4] ne "M6"} { incr guides_off_m6 }
  }
}
close $file
if {!$guides} {
  finish "no guides in $trial_dir/route.guide"
}

# MARKERS
# The router's own report and the stored markers of the check must agree.
proc read_markers {path} {
  if {![file readable $path]} {
    finish "no DRC report $path"
  }
  set markers {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend markers [dict create type $type nets {} box {} layer {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
      lset markers end [dict replace [lindex $markers end] nets $nets]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lset markers end [dict replace [lindex $markers end] box [list $x1 $y1 $x2 $y2] layer $layer]
    } elseif {[string trim $line] ne ""} {
      finish "unparsed line in $path: $line"
    }
  }
  close $file
  return $markers
}
set route_markers [read_markers $trial_dir/route_drc.rpt]
set markers [read_markers $trial_dir/check_drc.rpt]
set category [$block findMarkerCategory DRC]
set stored [expr {$category eq "NULL" ? 0 : [llength [$category getAllMarkers]]}]
if {$stored != [llength $markers]} {
  finish "check_drc stored $stored markers and reported [llength $markers]"
}
set markers_by_net {}
set markers_by_type {}
foreach marker $markers {
  foreach name [dict get $marker nets] { dict incr markers_by_net $name }
  dict incr markers_by_type [dict get $marker type]
}

# WIRES
# Every M6 shape over the macro must lie within its own track's wire, and the
# shapes must join the two pins.
proc plural {count noun} {
  expr {$count == 1 ? "1 $noun" : "$count ${noun}s"}
}

proc touch {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set macro_x1 $margin
set macro_x2 [expr {$margin + $macro_width}]
set shape [odb::dbShape]
set routed 0
set clean 0
set vias 0
set length 0
set faults {}
foreach item $nets {
  lassign $item net track
  set name [$net getName]
  set y [expr {$margin + $track}]
  set problems {}
  set pins [lmap term [$net getBTerms] { [lindex [$term getBPins] 0] getBBox }]
  set group [lmap pin $pins { list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] }]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend problems "no wire"
  } else {
    set length [expr {$length + [$wire getLength]}]
    set boxes {}
    set off_track 0
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
        lappend problems "via at [$shape xMin] [$shape yMin]"
        continue
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend boxes $box
      lassign $box x1 y1 x2 y2
      if {$x2 > $macro_x1 && $x1 < $macro_x2 && ([$shape getTechLayer] ne $m6 || $y1 < $y - $half || $y2 > $y + $half)} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend problems "[plural $off_track shape] off its track over the macro"
    }
    # Shapes join the first pin's group until nothing more is added.
    set joined [list [lindex $group 0]]
    set left [concat $boxes [lrange $group 1 end]]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach box $left {
        if {[lsearch -exact $joined $box] < 0 && [llength [lmap member $joined { expr {[touch $box $member] ? 1 : [continue]} }]]} {
          lappend joined $box
          set grown 1
        } else {
          lappend rest $box
        }
      }
      set left $rest
    }
    if {[llength $pins] == 2 && [lsearch -exact $joined [lindex $group 1]] >= 0} {
      incr routed
    } else {
      lappend problems "pins not joined"
    }
  }
  if {[dict exists $markers_by_net $name]} {
    lappend problems [plural [dict get $markers_by_net $name] marker]
  }
  if {[llength $problems]} {
    lappend faults [format "%s (track y %.3f um): %s" $name [expr {double($track) / $units}] [join $problems ", "]]
  } else {
    incr clean
  }
}

# REPORT
set total [llength $nets]
puts ""
puts [format "nets                  %d" $total]
puts [format "nets routed           %d" $routed]
puts [format "nets clean            %d" $clean]
puts [format "router markers        %d" [llength $route_markers]]
puts [format "check_drc markers     %d" [llength $markers]]
foreach {type count} $markers_by_type {
  puts [format "  %-19s %d" $type $count]
}
puts [format "vias                  %d" $vias]
puts [format "guides off M6         %d of %d" $guides_off_m6 $guides]
puts [format "wire length           %.1f um" [expr {double($length) / $units}]]
puts [format "run time              %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
foreach fault $faults {
  puts "fault $fault"
}
foreach marker [lrange $markers 0 9] {
  lassign [dict get $marker box] x1 y1 x2 y2
  set offset [expr {double($margin) / $units}]
  puts [format "marker %s on %s, nets {%s}, x %.3f to %.3f, y %.3f to %.3f um in the macro" [dict get $marker type] \
    [dict get $marker layer] [join [dict get $marker nets]] [expr {$x1 - $offset}] [expr {$x2 - $offset}] \
    [expr {$y1 - $offset}] [expr {$y2 - $offset}]]
}

set reasons {}
if {$routed != $total} { lappend reasons "[expr {$total - $routed}] of $total nets not routed" }
if {[llength $route_markers] || [llength $markers]} {
  lappend reasons "[llength $route_markers] router markers, [llength $markers] check_drc markers"
}
if {$vias} { lappend reasons "$vias vias" }
if {$guides_off_m6} { lappend reasons "$guides_off_m6 global route guides off M6" }
if {$clean != $total} { lappend reasons "[expr {$total - $clean}] of $total nets with faults" }
finish [join $reasons "; "]
