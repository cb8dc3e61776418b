# Hold at the SRAM input pins at FF with ideal clocks, before the tree. The
# list macros' early clock is added as a credit, and each remaining miss is
# priced at the delay of one hold buffer.

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set early $::env(LIST_CLOCK_EARLY)
set buffer_delay $::env(HOLD_BUFFER_DELAY)
set pins 0
set missing 0
set buffers 0
set worst 1e9
foreach inst [get_cells -filter "ref_name =~ fake*"] {
  set list_macro [string match fakeregfile* [get_property $inst ref_name]]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e6} continue
    if {$list_macro} {
      set slack [expr {$slack + $early}]
    }
    incr pins
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr missing
      incr buffers [expr {int(ceil(-$slack / $buffer_delay))}]
    }
  }
}
puts [format "sram_input_pins %d" $pins]
puts [format "sram_pins_missing_hold %d" $missing]
puts [format "sram_worst_hold_ps %.1f" $worst]
puts [format "hold_buffers_estimate %d" $buffers]
