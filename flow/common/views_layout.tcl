read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set name [$block getName]
set views $::env(VIEWS)
file mkdir $views

# NETLISTS
# Fill, tap and decap cells have supply pins only, so they are found by their
# masters' pins rather than by a list of names.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_physical.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/$name.raw.lef

# The abstract closes every layer in use. M6 is opened again on each reserved
# track over M6_RESERVE_AREA, as wide as the gap between the unit's wires on the
# neighbouring tracks, so that a minimum-width bus wire keeps its spacing.
set units [$tech getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set grid [$block findTrackGrid $m6]
set die [$block getDieArea]
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(M6_RESERVE_AREA)] && $::env(M6_RESERVE_AREA) ne ""} {
  set area [lmap value $::env(M6_RESERVE_AREA) { expr {round($value * $units)} }]
}
lassign $area x1 y1 x2 y2
if {$x1 != [$die xMin] || $x2 != [$die xMax]} {
  utl::error FLW 930 "M6_RESERVE_AREA must span the die's width"
}
set half [expr {[$m6 getWidth] / 2}]
set tracks [$grid getGridY]
set gap [expr {[lindex $tracks 1] - [lindex $tracks 0] - $half}]

# The strips between openings stand for the unit's minimum-width wires on the
# two tracks between reserved ones. Drawn as one 96 nm shape they would count
# as wide metal, and a router would then keep 72 nm from them (the spacing
# table of M6) where the real wires need 32 nm. They are therefore given
# DESIGNRULEWIDTH of the minimum width, as is the 72 nm edge of each end
# block beside an opening. The rest of the end blocks stays plain.
set wide_spacing [expr {round(0.072 * $units)}]
set strips {}
set blocks {}
set bottom [$die yMin]
set opened 0
set index 0
foreach y $tracks {
  if {$index % 3 == 0 && $y - $half >= $y1 && $y + $half <= $y2} {
    if {$y - $gap > $bottom} {
      if {$opened == 0 && $y - $gap - $wide_spacing > $bottom} {
        lappend blocks [list [$die xMin] $bottom [$die xMax] [expr {$y - $gap - $wide_spacing}]]
        set bottom [expr {$y - $gap - $wide_spacing}]
      }
      lappend strips [list [$die xMin] $bottom [$die xMax] [expr {$y - $gap}]]
    }
    set bottom [expr {$y + $gap}]
    incr opened
  }
  incr index
}
if {$bottom < [$die yMax]} {
  set edge [expr {min($bottom + $wide_spacing, [$die yMax])}]
  lappend strips [list [$die xMin] $bottom [$die xMax] $edge]
  if {$edge < [$die yMax]} {
    lappend blocks [list [$die xMin] $edge [$die xMax] [$die yMax]]
  }
}

set m6_obs ""
if {[llength $blocks]} {
  append m6_obs "    LAYER M6 ;\n"
  foreach rect $blocks {
    append m6_obs "     RECT [join [lmap value $rect { expr {double($value) / $units} }]] ;\n"
  }
}
append m6_obs "    LAYER M6 DESIGNRULEWIDTH [expr {double([$m6 getWidth]) / $units}] ;\n"
foreach rect $strips {
  append m6_obs "     RECT [join [lmap value $rect { expr {double($value) / $units} }]] ;\n"
}
set file [open $views/$name.raw.lef]
set lef [read $file]
close $file
if {![regsub {    LAYER M6 ;\n(     RECT [^\n]*\n)+} $lef $m6_obs lef]} {
  utl::error FLW 931 "no M6 obstruction in the abstract of $name"
}
set file [open $views/$name.lef w]
puts -nonewline $file $lef
close $file
file delete $views/$name.raw.lef
utl::info FLW 932 "M6: $opened reserved tracks open in the abstract"

# PARASITICS
# The platform's rules hold one extraction corner, which every timing corner uses.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$name.spef
