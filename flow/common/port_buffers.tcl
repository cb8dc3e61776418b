# Ports are buffered here rather than by the placement step, and each net between
# a port and its buffer is then kept untouched. Timing repair otherwise moves
# gates onto a port's own net ahead of its buffer (seen on slice_id, which has
# only a token launch time), and every switching port must keep its buffer.

# The step bars the platform's cells only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set block [ord::get_db_block]
set kept 0
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set terms [$net getITerms]
  if {[llength $terms] != 1} continue
  set master [[[lindex $terms 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr kept
}
utl::info FLW 930 "ports: $kept port nets kept between port and buffer"
