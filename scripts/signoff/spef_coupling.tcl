lassign $argv pattern factor in out
set source [open $in]
set lines [split [read $source] "\n"]
close $source

# NAME MAP
set aggressors {}
set count 0
foreach line $lines {
  if {[string match "*D_NET*" $line]} break
  if {[regexp {^(\*\d+)\s+(\S+)$} $line -> id name] && [string match $pattern $name]} {
    dict set aggressors $id 1
    dict set aggressors $name 1
    incr count
  }
}
if {![dict size $aggressors]} {
  puts "SPEF COUPLING FAIL: no net matches $pattern in $in"
  exit 1
}

# NETS
# A net is held until its end, because its total leads the section.
set result [open $out w]
set held {}
set skip 0
set scaled 0
set added 0.0
set total_added 0.0
foreach line $lines {
  if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
    set skip [dict exists $aggressors $id]
    set held [list $line]
    set added 0.0
    continue
  }
  if {$skip} {
    if {$line eq "*END"} { set skip 0 }
    continue
  }
  if {![llength $held]} {
    if {![dict exists $aggressors [lindex $line 0]]} { puts $result $line }
    continue
  }
  if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> number first second value]} {
    set first_net [lindex [split $first :] 0]
    set second_net [lindex [split $second :] 0]
    if {[dict exists $aggressors $first_net] || [dict exists $aggressors $second_net]} {
      set added [expr {$added + ($factor - 1.0) * $value}]
      set line "$number $first $second [expr {$factor * $value}]"
      incr scaled
    }
  }
  lappend held $line
  if {$line eq "*END"} {
    regexp {^\*D_NET\s+(\S+)\s+(\S+)} [lindex $held 0] -> id total
    lset held 0 "*D_NET $id [expr {$total + $added}]"
    set total_added [expr {$total_added + $added}]
    puts $result [join $held "\n"]
    set held {}
  }
}
close $result
puts [format "SPEF COUPLING: %d couplings to %d nets scaled by %s, %.4f pF added in all" \
  $scaled $count $factor $total_added]
