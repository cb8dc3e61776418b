# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M5 and M7 are both vertical, so M6 straps join them. M6 is reserved over the
# height of the slice row, so its straps lie only in the broadcast band below
# the row and in the list band above it. M5 straps run the full height of the
# west and east columns and reach both bands. Over the row, the columns' M5
# straps reach M7 through single-track M6 wires drawn after the grid
# (m6_columns.tcl).
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
lassign $::env(SLICE_ORIGIN) row_x row_y
set row_top [expr {$row_y + [[[ord::get_db] findMaster bin_slice] getHeight] / double($units)}]
# Pairs of M6 straps that fit in each band, so that none reaches the reserved
# tracks over the slice row. Above the row they stay within the list band, at
# twice the width: the list macros drew 2.24% through the narrow straps on run
# 028, and the north band's M6 tracks carry the beat bus east.
set m6_pitch 5.4
set m6_pair 0.864
set m6_below [expr {int(($row_y - $core_bottom - 1.0 - $m6_pair) / $m6_pitch) + 1}]
# They start over the list macros' bottom edge, not at the row's top: M5
# straps begin at their lowest M6 strap, and on run 039 a strap that began
# 0.2 um above the row stood over slice list pins in the pin channels, so
# the router dropped those pins to M4 on neighbouring tracks at one height
# (20 end-of-line and minimum-area markers in six slices).
set list_height [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getHeight] / double($units)}]
set list_bottom [expr {round(($row_top + 2.16) / 2.16) * 2.16}]
set list_top [expr {$list_bottom + $list_height}]
set list_m6_width $::env(LIST_M6_WIDTH)
set list_m6_pair [expr {3 * $list_m6_width}]
set m6_above [expr {int(($list_top - $list_bottom - 1.0 - $list_m6_pair) / $m6_pitch) + 1}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch $m6_pitch \
  -offset 0.5 -number_of_straps $m6_below
add_pdn_stripe -grid top -layer M6 -width $list_m6_width -spacing $list_m6_width -pitch $m6_pitch \
  -offset [expr {$list_bottom - $core_bottom + 0.5}] -number_of_straps $m6_above
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 carry power only, so their straps stand at half the first pitch.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply rails are on M4. The top's M5 straps at 5.4 um crossed a list
# macro once or twice, and the macros dropped 39 mV (5.6%) at sign-off on run
# 025. Each macro gets its own M5 straps every 0.54 um, kept 1 um clear of
# both edges, where the signal pins are.
define_pdn_grid -name srams -macro -cells {fakeram.* fakeregfile.*} -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 1.0 -number_of_straps 12
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# SLICES
# The slice's supply pins are single-track M6 wires, reached by the M7 straps.
define_pdn_grid -name slices -macro -cells {bin_slice} -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
