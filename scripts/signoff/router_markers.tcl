# INPUTS
foreach name {LEFS DEF REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ROUTER MARKERS FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(LEFS) $::env(DEF)] {
  if {![file readable $path]} {
    puts "ROUTER MARKERS FAIL: missing input $path"
    exit 1
  }
}

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# CHECK
# A zero box is the whole die. The report is removed first, so that a stale one
# is never read as this run's.
set report $::env(REPORT)
file delete -force $report
set start [clock milliseconds]
drt::check_drc -output_file $report -box {0 0 0 0} -marker_name router_markers
if {![file exists $report]} {
  puts "ROUTER MARKERS FAIL: the checker wrote no $report"
  exit 1
}
puts [format "router checker done in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
