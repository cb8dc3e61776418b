# The view is timed as one cell in a wrapper, with the clocks, uncertainties,
# loads and whole-design derates of the mode's written constraints. Each input gets the arrival that
# the layout's own timing gave its pin, so both slacks must agree. Each output
# is compared by its arrival, because the model has no clock pessimism removal
# to offer against the output's reference pin.

set view $::env(VIEW)
set tolerance $::env(TOLERANCE)
read_liberty $view.lib
set cell [lindex [get_lib_cells */*] 0]
set name [get_name $cell]

# WRAPPER
set figures {}
set file [open $::env(FIGURES)]
while {[gets $file line] >= 0} {
  lappend figures $line
}
close $file
set wanted {}
foreach figure $figures {
  regsub {\[.*} [lindex $figure 1] {} port
  lappend wanted $port
}

set file [open $::env(NETLIST)]
set netlist [read $file]
close $file
set ports {}
set declarations {}
set connections {}
foreach {line direction range port} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist] {
  if {$port in $wanted || [string match *clk $port]} {
    lappend declarations " $direction $range$port;"
    lappend connections "    .$port\($port\)"
    lappend ports $port
  }
}
set wrapper [file rootname $::env(FIGURES)]_wrapper.v
set file [open $wrapper w]
puts $file "module readback ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file " $name view (\n[join $connections ,\n]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design readback

# CONSTRAINTS
set file [open $::env(SDC)]
while {[gets $file line] >= 0} {
  if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_load) } $line]
      || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
    eval $line
  }
}
close $file

# COMPARISON
set failed 0
foreach figure $figures {
  lassign $figure kind port clock delay arrival slack
  if {$kind eq "input"} {
    set_input_delay $arrival -clock $clock -$delay [get_ports $port]
    set path [find_timing_paths -from [get_ports $port] -path_delay $delay]
    set view_figure [expr {$path eq "" ? "none" : [get_property $path slack]}]
    set figure $slack
    set what slack
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
    set path [find_timing_paths -to [get_ports $port] -path_delay $delay]
    set view_figure [expr {$path eq "" ? "none" : [get_property $path arrival]}]
    set figure $arrival
    set what arrival
  }
  if {$view_figure eq "none"} {
    puts [format "%-6s %-16s %s %-4s %-8s layout %9.2f  view no arc  FAIL" $kind $port $clock $delay $what $figure]
    incr failed
    continue
  }
  set difference [expr {$view_figure - $figure}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} { incr failed }
  puts [format "%-6s %-16s %s %-4s %-8s layout %9.2f  view %9.2f  difference %6.2f ps  %s" \
    $kind $port $clock $delay $what $figure $view_figure $difference $verdict]
}
puts "LIBERTY READBACK [expr {$failed ? "FAIL" : "PASS"}] [file tail $view].lib, [llength $figures] arcs, $failed off by more than $tolerance ps"
if {$failed} { exit 1 }
