# CONGESTION RELIEF
# The detailed router left its last shorts where the north band meets the top
# of the list band above the middle slices (run D of the derived outline), on
# every layer from M5 to M7. Global routing counts fewer tracks there, so that
# it spreads those nets before the detailed router meets them.
set relief $::env(GRT_RELIEF_AREA)
if {[llength $relief] == 4} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_region_adjustment $relief -layer $layer -adjustment $::env(GRT_RELIEF_ADJUSTMENT)
  }
}
