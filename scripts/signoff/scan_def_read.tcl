# Reads a scan DEF as the flow writes it: the header, then SCANCHAINS with
# ordered chains only. Any other statement is an error, so that nothing in the
# file goes unread. Returns a dict of the design and its chains. Each chain is
# a dict of name, partition, start, stop and elements, and each element a list
# of instance, IN pin, OUT pin and bits.
proc read_scan_def {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {#.*$} $text {} text

  # STATEMENTS
  set statements {}
  set statement {}
  foreach token [regexp -all -inline {\S+} $text] {
    if {$token eq ";"} {
      lappend statements $statement
      set statement {}
    } else {
      lappend statement $token
    }
  }
  if {$statement ne {END SCANCHAINS END DESIGN}} {
    error "scan DEF $path does not close with END SCANCHAINS and END DESIGN"
  }

  # HEADER
  set expected {VERSION 2 DIVIDERCHAR 2 BUSBITCHARS 2 DESIGN 2 UNITS 4 SCANCHAINS 2}
  foreach {keyword length} $expected statement [lrange $statements 0 5] {
    if {[lindex $statement 0] ne $keyword || [llength $statement] != $length} {
      error "scan DEF $path: '$keyword' statement expected, found '$statement'"
    }
    dict set header $keyword [lrange $statement 1 end]
  }
  if {[dict get $header DIVIDERCHAR] ne {{"/"}} || [dict get $header BUSBITCHARS] ne {{"[]"}}} {
    error "scan DEF $path: divider and bus bit characters must be \"/\" and \"\[\]\""
  }

  # CHAINS
  set chains {}
  foreach statement [lrange $statements 6 end] {
    lassign $statement dash name
    if {$dash ne "-" || [lindex $statement 2] ne "+"} {
      error "scan DEF $path: chain expected, found '[lrange $statement 0 5]'"
    }
    set chain [dict create name $name partition "" start {} stop {} elements {}]
    set index 2
    while {$index < [llength $statement]} {
      set keyword [lindex $statement [incr index]]
      incr index
      switch -- $keyword {
        PARTITION {
          dict set chain partition [lindex $statement $index]
          incr index
        }
        START - STOP {
          dict set chain [string tolower $keyword] [lrange $statement $index [expr {$index + 1}]]
          incr index 2
        }
        ORDERED {
          while {$index < [llength $statement] && [lindex $statement $index] ne "+"} {
            set element [list [lindex $statement $index] "" "" 1]
            incr index
            while {[lindex $statement $index] eq "("} {
              lassign [lrange $statement $index+1 $index+3] kind value close
              set slot [lsearch -exact {IN OUT BITS} $kind]
              if {$slot < 0 || $close ne ")"} {
                error "scan DEF $path: chain $name has '[lrange $statement $index $index+3]' after [lindex $element 0]"
              }
              lset element $slot+1 $value
              incr index 4
            }
            dict lappend chain elements $element
          }
        }
        default {
          error "scan DEF $path: chain $name has '+ $keyword', and only PARTITION, START, ORDERED and STOP are read"
        }
      }
      if {$index < [llength $statement] && [lindex $statement $index] ne "+"} {
        error "scan DEF $path: chain $name has '[lindex $statement $index]' where '+' belongs"
      }
    }
    lappend chains $chain
  }
  set count [lindex [dict get $header SCANCHAINS] 0]
  if {$count != [llength $chains]} {
    error "scan DEF $path: SCANCHAINS gives $count chains, and the section holds [llength $chains]"
  }
  dict create design [lindex [dict get $header DESIGN] 0] chains $chains
}
