foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Fill, pin markers and the reserved M6 tracks hide the cells and the routing at
# this scale.
set hidden {
  Instances/Physical/* Misc/Instances/Pins Misc/Instances/Names Blockages/Routing
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE)
