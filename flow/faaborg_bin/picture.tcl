foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The supply straps cover the whole die, so they are left out. The floorplan
# picture leaves out the signal wires too, so that the slices, macros and bands
# show.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "off"} {
  foreach control {Nets/Signal Nets/Clock Misc/Instances/Pins Blockages/Routing} {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
