# The eight slices stand in one row on a common outline, all R0, so that their
# pins and reserved M6 tracks line up. Above each slice its four list macros
# form two facing pairs: the first macro of a pair is mirrored, so the pins of
# both face the pin channel that lies over the slice's list pins. The FIFO
# macros stand at the north-west with their pins toward setup.

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]

proc size_of {inst units} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# Macro edges sit on the 2.16 um grid in y, which holds the 0.27 um rows and
# the 0.048 um M4 tracks of the macro pins.
proc on_grid {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# INSTANCES BY QUERY
set slices [dict create]
set lists [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "bin_slice" && [regexp {^u_slice_([0-7])$} $name -> slice]} {
    dict set slices $slice $inst
  } elseif {$master eq "fakeregfile_64x64" && [regexp {^u_list_([0-7])\W+u_ram_([0-3])\W+u_macro$} $name -> slice macro]} {
    dict set lists $slice $macro $inst
  } elseif {[string match fakeram* $master]} {
    dict set srams $master $inst
  }
}
if {[dict size $slices] != 8 || [dict size $lists] != 8 || [dict size $srams] != 3} {
  utl::error FLW 930 "expected 8 slices, 8 groups of list macros and 3 FIFO and offset macros"
}

# SLICE ROW
lassign $::env(SLICE_ORIGIN) row_x row_y
set channel $::env(SLICE_CHANNEL)
lassign [size_of [dict get $slices 0] $units] slice_width slice_height
set pitch [expr {$slice_width + $channel}]
dict for {slice inst} $slices {
  put $inst [expr {$row_x + $slice * $pitch}] $row_y R0
}
set row_top [expr {$row_y + $slice_height}]

# LIST MACROS
# Each pitch holds four macros, two pin channels and two equal gaps, one
# between the pairs and one between neighbouring slices. The group of four is
# centred on its slice.
set list_inst [dict get $lists 0 0]
lassign [size_of $list_inst $units] list_width list_height
set pin_channel $::env(LIST_PIN_CHANNEL)
set gap [expr {($pitch - 4 * $list_width - 2 * $pin_channel) / 2}]
set group_width [expr {4 * $list_width + 2 * $pin_channel + $gap}]
set list_y [on_grid [expr {$row_top + 2.16}] 2.16]
set offsets [list 0 \
  [expr {$list_width + $pin_channel}] \
  [expr {2 * $list_width + $pin_channel + $gap}] \
  [expr {3 * $list_width + 2 * $pin_channel + $gap}]]
set orientations {MY R0 MY R0}
dict for {slice group} $lists {
  set left [expr {$row_x + $slice * $pitch - ($group_width - $slice_width) / 2}]
  dict for {macro inst} $group {
    put $inst [expr {$left + [lindex $offsets $macro]}] $list_y [lindex $orientations $macro]
  }
}

# FIFO MACROS
set data [dict get $srams fakeram_256x128]
set tag [dict get $srams fakeram7_256x32]
lassign [size_of $data $units] data_width data_height
lassign [size_of $tag $units] tag_width tag_height
set data_y [on_grid [expr {$core_top - $data_height - 1.08}] 2.16]
put $data $core_left $data_y MY
set tag_y [on_grid [expr {$data_y - 2.16 - $tag_height}] 2.16]
put $tag $core_left $tag_y MY

# OFFSET TABLE
# The eight beat buses arrive at the writer in the north-east corner, so the
# table stands in the south-east corner, its pins facing west up the column.
set offset_table [dict get $srams fakeram_256x64]
lassign [size_of $offset_table $units] offset_width offset_height
set offset_y [on_grid [expr {$core_bottom + 1.08}] 2.16]
put $offset_table [expr {$core_right - $offset_width}] $offset_y R0

utl::info FLW 931 [format "slice row at %.3f %.3f, pitch %.3f, channel %.3f; list macros at y %.3f, pin channel %.3f, gaps %.3f" \
  $row_x $row_y $pitch $channel $list_y $pin_channel $gap]
