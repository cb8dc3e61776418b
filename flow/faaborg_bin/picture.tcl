# Pictures of the top from a DEF: the layout, and the global-route congestion.
# The router is run here again with the flow's layers and adjustment, because
# the picture tool can't read the layout tool's database.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(RESOLUTION) $::env(LAYOUT_IMAGE)

if {[info exists ::env(CONGESTION_IMAGE)]} {
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution $::env(RESOLUTION) $::env(CONGESTION_IMAGE)
}
