# One corner and mode a session, because with several corners loaded every
# view gets the slow clock to output. The constraints are read without drivers,
# so the clock port's driving cell is not counted into every arc.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
set name [[ord::get_db_block] getName]
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]

set view $::env(VIEWS)/${name}_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name ${name}_$::env(MODE)_$::env(CORNER) $view.lib

if {[info exists ::env(VIEW_COMMENT)] && $::env(VIEW_COMMENT) ne ""} {
  set file [open $view.lib]
  set model [read $file]
  close $file
  regsub {comment : "[^"]*";} $model "comment : \"$::env(VIEW_COMMENT)\";" model
  set file [open $view.lib w]
  puts -nonewline $file $model
  close $file
}

# READ-BACK FIGURES
# For each port the worst path in and out, as the layout times it. An input
# keeps its arrival at the pin and its slack, an output the arrival at the pin.
set figures [open $::env(FIGURES) w]
foreach delay {max min} {
  foreach port $::env(READBACK_INPUTS) {
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    if {$path eq ""} {
      error "read-back: no $delay path from $port, so its arc can't be compared"
    }
    set start [lindex [get_property $path points] 0]
    puts $figures [list input $port [get_name [get_property $path startpoint_clock]] $delay \
      [get_property $start arrival] [get_property $path slack]]
  }
  foreach port $::env(READBACK_OUTPUTS) {
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {$path eq ""} {
      error "read-back: no $delay path to $port, so its arc can't be compared"
    }
    puts $figures [list output $port [get_name [get_property $path endpoint_clock]] $delay \
      [get_property $path arrival] [get_property $path slack]]
  }
}
close $figures
