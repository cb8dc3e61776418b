# ROUTED REPAIR
# Sourced by the post-route step of the layout on the routed database, before
# the fill cells, with the slow and fast corners loaded. The router's own
# repair extracts, repairs setup, hold, slew and capacitance, routes the
# changed nets again and undoes a round that loses; its detailed routing calls
# share one time limit. Settings come from the level's config.mk.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTED_REPAIR_ROUTE_LIMIT) -verbose 0]
repair_routed_timing -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args $route_args
